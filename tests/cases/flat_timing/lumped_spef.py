#!/usr/bin/env python3
# Lumped SPEF of the small flat design
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q"}
WIRE_OHMS = 20.0
NODE_PF = 0.0005


def escaped(name):
    return re.sub(r"([.\[\]])", r"\\\1", name)


def main(verilog, module, spef):
    text = open(verilog).read()
    body = re.search(rf"module\s+{module}\b(.*?)endmodule", text, re.S).group(1)
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
        for name in names.split(","):
            directions[name.strip()] = "I" if direction == "input" else "O"

    # Collect each net's driver and loads
    nets = {name: {"driver": None, "loads": []} for name in directions}
    for cell, instance, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire"):
            continue
        instance = instance.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", pins):
            entry = nets.setdefault(net, {"driver": None, "loads": []})
            kind = "O" if pin in OUTPUT_PINS or cell == "dcc_channel" and pin.endswith("_out") else "I"
            node = (f"{escaped(instance)}:{pin}", kind)
            if kind == "O":
                entry["driver"] = node
            else:
                entry["loads"].append(node)
    for name, direction in directions.items():
        if direction == "I":
            nets[name]["driver"] = (name, "I")
        else:
            nets[name]["loads"].append((name, "O"))

    # Write one star of resistors per net
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{module}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in directions.items()]
    for name, entry in nets.items():
        if entry["driver"] is None or not entry["loads"]:
            continue
        ends = [entry["driver"]] + entry["loads"]
        lines += ["", f"*D_NET {name} {NODE_PF * (len(ends) + 1):g}", "*CONN"]
        for node, kind in ends:
            lines.append(f"*P {node} {kind}" if ":" not in node else f"*I {node} {kind}")
        lines += ["*CAP", f"1 {name}:1 {NODE_PF:g}"]
        lines += [f"{i + 2} {node} {NODE_PF:g}" for i, (node, _) in enumerate(ends)]
        lines.append("*RES")
        lines += [f"{i + 1} {name}:1 {node} {WIRE_OHMS:g}" for i, (node, _) in enumerate(ends)]
        lines.append("*END")
    open(spef, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
