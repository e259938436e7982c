#!/usr/bin/env python3
# Scan chain faults for the shift check

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import gatesim  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")

# Each fault edits one pin of one chain flop: the SI pin moved to the flop's
# own data net breaks the chain, which tracing must find, and the SE pin tied
# low keeps the chain whole but makes the flop capture in shift, which only
# the simulation can see.
FAULTS = {
    "moved_si": ("SI", "D"),
    "held_scan_enable": ("SE", "1'b0"),
}


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop pin reconnected.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="dcc_channel")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    module = gatesim.Parser(gatesim.tokens_of(text)).modules()[arguments.top]

    # Pick a flop in mid-chain whose data input is a net
    flops = {i.name: i for i in module.instances if SCAN_FLOP.match(i.cell)}
    outputs = {i.pins["QN"][0] for i in flops.values() if i.pins.get("QN")}
    candidates = sorted(name for name, flop in flops.items()
                        if flop.pins.get("SI", ["1'b0"])[0] in outputs
                        and not gatesim.is_constant(flop.pins.get("D", ["1'b0"])[0]))
    if not candidates:
        sys.exit(f"no chain flop in {arguments.top}")
    name = candidates[len(candidates) // 2]
    flop = flops[name]
    pin, source = FAULTS[arguments.fault]
    new = source if gatesim.is_constant(source) else flop.pins[source][0]
    old = flop.pins[pin][0]

    # Rewrite the one pin in the flop's statement
    def spelled(net):
        return net + " " if net.startswith("\\") else net
    start = re.search(r"(?<![\w$.\\])" + re.escape(spelled(name)) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(spelled(old).strip())),
                               lambda match: f".{pin}({spelled(new)})", text[start.start():end])
    if count != 1:
        sys.exit(f"pin {pin} of {name} not found once")
    with open(arguments.output, "w") as stream:
        stream.write(text[:start.start()] + statement + text[end:])
    print(f"{arguments.fault}: {pin} of {name} moved from {old} to {new}")


if __name__ == "__main__":
    main()
