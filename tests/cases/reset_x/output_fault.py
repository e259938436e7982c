#!/usr/bin/env python3
# Control output faults for the reset check

import argparse
import glob
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gatesim  # noqa: E402

PASSING = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF[HL]|DFF[HL]Q)\w*_ASAP7_75t_(R|L|SL)$")
FLOATING = "reset_fault_floating"

# A register that is never reset has its D pin on its own QN, so it keeps
# the unknown value that it starts with. A floating output has the input of
# its output buffer moved to a net that nothing drives, and a ready output
# tied high is 1 in reset.
FAULTS = {
    "unreset_register": "axi_bvalid",
    "floating_output": "ring_out_valid",
    "ready_in_reset": "axi_arready",
}


def spelled(net):
    return net + " " if net.startswith("\\") else net


def rewrite(text, instance, pin, old, new):
    start = re.search(r"(?<![\w$.\\])" + re.escape(spelled(instance.name)) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(spelled(old).strip())),
                               lambda match: f".{pin}({spelled(new)})", text[start.start():end])
    if count != 1:
        sys.exit(f"pin {pin} of {instance.name} not found once")
    return text[:start.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one control output made unknown.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="dcc_channel")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--work", default="build/gatesim/cells")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    module = gatesim.Parser(gatesim.tokens_of(text)).modules()[arguments.top]
    models = gatesim.platform_models(arguments.platform, arguments.work)
    directions = gatesim.cell_directions(models + glob.glob(os.path.join(ROOT, "models", "*.sv")))
    connectivity = gatesim.Connectivity(module, directions)
    port = FAULTS[arguments.fault]

    # Walk back from the port through buffers and inverters
    net = connectivity.find(port)
    drivers = connectivity.drivers.get(net, [])
    if len(drivers) != 1:
        sys.exit(f"{port} has {len(drivers)} drivers")
    first = drivers[0][0]
    instance = first
    while PASSING.match(instance.cell):
        drivers = connectivity.drivers.get(connectivity.net_of(instance, "A"), [])
        if len(drivers) != 1:
            sys.exit(f"no single driver behind {instance.name}")
        instance = drivers[0][0]

    # Apply the fault
    if arguments.fault == "unreset_register":
        if not FLOP.match(instance.cell):
            sys.exit(f"{port} comes from {instance.cell} {instance.name}, not a register")
        old = instance.pins["D"][0]
        text = rewrite(text, instance, "D", old, instance.pins["QN"][0])
        print(f"{arguments.fault}: D of {instance.name}, which drives {port}, moved from {old} to its QN")
    elif arguments.fault == "floating_output":
        old = first.pins["A"][0]
        text = rewrite(text, first, "A", old, FLOATING)
        header = re.search(r"\bmodule\s+%s\b[^;]*;" % re.escape(arguments.top), text)
        text = text[:header.end()] + f"\n wire {FLOATING};" + text[header.end():]
        print(f"{arguments.fault}: A of {first.name}, which drives {port}, moved from {old} to {FLOATING}")
    else:
        old = first.pins["A"][0]
        text = rewrite(text, first, "A", old, "1'b1")
        print(f"{arguments.fault}: A of {first.name}, which drives {port}, moved from {old} to 1")

    with open(arguments.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
