#!/usr/bin/env python3
# Register input fault for the equivalence test

import argparse
import re
import sys

FLOP = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
INVERTER = "INVx1_ASAP7_75t_R"
NET = "equiv_fault_net"


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with an inverter added on the D pin of one flip-flop.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True,
                        help="RTL name of the register, such as u_axi.u_ar.ready")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    statements = text.split(";")

    # Find the flip-flop, named as the register with the suffix of its kind
    found = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or not FLOP.match(match.group(1)):
            continue
        name = match.group(2).strip().lstrip("\\")
        if name.split("$")[0] == arguments.register:
            found.append((index, name, dict(PIN.findall(match.group(3)))))
    if len(found) != 1:
        sys.exit(f"{len(found)} flip-flops of {arguments.register} in {arguments.netlist}, not one")
    index, name, pins = found[0]
    print(f"Fault: inverter on the D pin of {name} ({pins['D']})")

    # Feed the D pin through the inverter
    data = re.escape(pins["D"])
    statements[index], count = re.subn(r"\.D\(\s*" + data + r"\s*\)", f".D({NET})", statements[index])
    if count != 1:
        sys.exit(f"the D pin of {name} was not found once")
    header = next(i for i, statement in enumerate(statements) if statement.lstrip().startswith("module"))
    statements[header] += f";\n  wire {NET}"
    last = max(i for i, statement in enumerate(statements) if "endmodule" in statement)
    statements[last] = (f"\n  {INVERTER} equiv_fault_inverter (.A({pins['D']} ), .Y({NET}))"
                        + ";" + statements[last])

    with open(arguments.output, "w") as stream:
        stream.write(";".join(statements))


if __name__ == "__main__":
    main()
