#!/usr/bin/env python3
"""Port budgets of the partition by port group and mode, with what the top gives"""

import argparse
import re
import sys

from handoff_common import PORT_GROUPS, fail, group_title, mean, port_group, read_flat_clock

PORTS = r"\[get_ports (?:\{([^}]*)\}|(\S+?))\]"
DELAY = re.compile(r"set_(input|output)_delay\s+(\S+)\s+(.*)" + PORTS + r"\s*$")
CLOCK = re.compile(r"-clock \[get_clocks \{?(\w+)\}?\]")


def statements(path):
    """The SDC's statements, with continued lines joined"""
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def read_mode(path):
    """Every port's delays, exceptions and the clocks of one mode"""
    delays = {}
    notes = {}
    clocks = {}
    uncertainty = {}
    kept = []
    for line in statements(path):
        found = DELAY.match(line)
        if found:
            direction, value, options, braced, bare = found.groups()
            names = braced or bare
            clock = CLOCK.search(options)
            if not clock:
                fail(f"{path}: a delay without a clock: {line}")
            side = "min" if "-min" in options.split() else "max"
            for port in names.split():
                delays.setdefault(port, []).append((direction, clock.group(1), side, float(value)))
            continue
        found = re.match(r"create_clock -name (\w+) -period ([\d.]+)", line)
        if found:
            clocks[found.group(1)] = float(found.group(2))
            kept.append(line)
            continue
        found = re.match(r"set_clock_uncertainty -setup ([\d.]+) .*?(\w+)\}?\]?$", line)
        if found:
            uncertainty[found.group(2)] = float(found.group(1))
        if line.startswith("set_clock_uncertainty"):
            kept.append(line)
            continue
        found = re.match(r"set_case_analysis (\S+) " + PORTS, line)
        if found:
            for port in (found.group(2) or found.group(3)).split():
                notes.setdefault(port, set()).add(f"held at {found.group(1)}")
            continue
        if line.startswith("set_false_path"):
            words = line.split()
            check = "setup" if "-setup" in words else "hold" if "-hold" in words else "setup and hold"
            for braced, bare in re.findall(PORTS, line):
                for port in (braced or bare).split():
                    notes.setdefault(port, set()).add(f"{check} not timed")
    if not delays:
        fail(f"{path} holds no port delays")
    return delays, notes, clocks, uncertainty, kept


def values(items):
    if not items:
        return "none"
    return "/".join(f"{value:g}" for value in sorted(set(items)))


def bus_patterns(ports):
    """Port names with each whole bus written as name[*]"""
    buses = {}
    for port in ports:
        buses.setdefault(port.split("[")[0], []).append(port)
    return sorted(base + "[*]" if "[" in names[0] else base for base, names in buses.items())


def read_top_pins(path):
    """The top's clock arrival at each partition and its data pins' figures"""
    clock_pins = {}
    data = {}
    with open(path) as stream:
        if stream.readline().split("\t")[0] != "pin":
            fail(f"{path} is no list of partition pins")
        for line in stream:
            pin, direction, late, clock, slack = line.rstrip("\n").split("\t")
            level, port = pin.split("/", 1)
            if port == "core_clk" and clock:
                clock_pins[level] = float(clock)
                continue
            if late and slack and abs(float(late)) < 1e6 and abs(float(slack)) < 1e6:
                data.setdefault(level, {})[port] = (direction, float(late), float(slack))
    if len(clock_pins) != 8:
        fail(f"{path} gives {len(clock_pins)} partition clock pins, not 8")
    return clock_pins, data


def read_reference_pins(path):
    """Each clock's reference pin, as the partition's stand-alone constraints give it"""
    pins = {}
    with open(path) as stream:
        if stream.readline().split("\t")[:2] != ["clock", "reference_pin"]:
            fail(f"{path} is no list of reference pins")
        for line in stream:
            clock, pin = line.rstrip("\n").split("\t")[:2]
            pins[clock] = pin
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--top-pins", required=True)
    parser.add_argument("--flat-clock", nargs=2, required=True, metavar=("LOG", "SINKS"))
    parser.add_argument("--reference-pins", nargs=2, action="append", required=True, metavar=("MODE", "PINS"))
    parser.add_argument("--sdc-prefix", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    table = ["Port budgets of dcc_channel",
             "",
             "Delays in ps outside the partition, against the mean clock arrival at its",
             "port registers, as its constraints give them in each mode.",
             ""]
    references = {mode: read_reference_pins(path) for mode, path in options.reference_pins}
    modes = {}
    for mode, path in options.mode:
        if mode not in references:
            fail(f"no reference pins are given for {mode}")
        delays, notes, clocks, uncertainty, kept = read_mode(path)
        modes[mode] = (delays, notes, clocks, uncertainty)
        groups = {}
        for port in delays:
            group = port_group(port)
            if group:
                groups.setdefault(group, []).append(port)

        # Budget table of the mode
        table.append(f"== {mode} ==")
        table.append(f"{'Group':28} {'Ports':>5}  {'Clock':17} {'In max':>8} {'In min':>7} "
                     f"{'Out max':>8} {'Out min':>8}  Notes")
        # A group with no port in this netlist is left out
        for key, _, _ in PORT_GROUPS:
            if key not in groups:
                continue
            ports = groups[key]
            entries = [entry for port in ports for entry in delays[port]]
            clock_names = sorted({clock for _, clock, _, _ in entries})
            pick = lambda direction, side: [v for d, _, s, v in entries if d == direction and s == side]
            note = sorted({text for port in ports for text in notes.get(port, ())})
            table.append(f"{group_title(key):28} {len(ports):5}  {','.join(clock_names):17} "
                         f"{values(pick('input', 'max')):>8} {values(pick('input', 'min')):>7} "
                         f"{values(pick('output', 'max')):>8} {values(pick('output', 'min')):>8}  "
                         f"{'; '.join(note)}")
        table.append("")

        # Budget SDC of the mode, grouped by port group and value
        sdc = [f"# Port budgets of dcc_channel, {mode} mode",
               "",
               f"# Generated by scripts/handoff_port_budgets.py from the partition's",
               f"# constraints in {mode} mode. The delays count from the register clock",
               "# pin nearest the mean clock arrival at SS, as in the stand-alone",
               f"# constraints dcc_channel_{mode}.sdc.",
               ""]
        sdc.extend(kept)
        sdc.append("set_propagated_clock [all_clocks]")
        for key, _, _ in PORT_GROUPS:
            if key not in groups:
                continue
            sdc.append("")
            sdc.append(f"# {group_title(key)}")
            sets = {}
            for port in groups[key]:
                for direction, clock, side, value in delays[port]:
                    sets.setdefault((direction, clock, side, value), []).append(port)
            for (direction, clock, side, value), ports in sorted(sets.items()):
                if clock not in references[mode]:
                    fail(f"no reference pin is given for {clock} in {mode}")
                sdc.append(f"set_{direction}_delay -clock {clock} "
                           f"-reference_pin [get_pins {{{references[mode][clock]}}}] -{side} {value:g} "
                           f"[get_ports {{{' '.join(bus_patterns(ports))}}}]")
        with open(f"{options.sdc_prefix}{mode}.sdc", "w") as stream:
            stream.write("\n".join(sdc) + "\n")
        print(f"Port budgets {mode}: {len(groups)} groups, {len(delays)} ports", file=sys.stderr)

    # What the top gives each group in func at SS, in the partition's frame
    if "func" not in modes:
        fail("no func mode given")
    delays, notes, clocks, uncertainty = modes["func"]
    period = clocks.get("core_clk")
    setup_margin = uncertainty.get("core_clk", 0.0)
    if period is None:
        fail("the func constraints create no core_clk")
    label, verdict, flat_pins, sinks = read_flat_clock(*options.flat_clock)
    clock_pins, data = read_top_pins(options.top_pins)
    table.append(f"== func, SS: the top's arrivals against the budgets ==")
    table.append("Mean is each copy's mean flop arrival from the flat clock report; the top's")
    table.append("view session gives the data arrival at each input pin and the time by which")
    table.append("each output must leave. Implied is the delay that the top leaves outside the")
    table.append("partition; headroom is the budget less implied, worst over the eight copies.")
    table.append("")
    for level in sorted(clock_pins):
        flops = [time for kind, time in sinks[level].values() if kind == "flop"]
        table.append(f"Clock {level}: top's arrival at the pin {clock_pins[level]:.1f} "
                     f"(flat {flat_pins[level]:.1f}), mean flop arrival {mean(flops):.1f}")
    table.append("")
    table.append(f"{'Group':28} {'Side':6} {'Budget':>7} {'Implied':>8} {'Headroom':>9}  Worst pin")
    table.append("Ring ports (ring_clk) and scan ends (no setup check in func) are not measured.")
    for key, _, _ in PORT_GROUPS:
        for direction in ("input", "output"):
            worst = None
            budget_values = set()
            for level, pins in sorted(data.items()):
                flop_mean = mean([time for kind, time in sinks[level].values() if kind == "flop"])
                for port, (side, late, slack) in pins.items():
                    if side != direction or port_group(port) != key:
                        continue
                    # Ring ports run on ring_clk, which the flat clock report
                    # leaves out, and the scan ends carry no setup check in func
                    budget = [v for d, clock, s, v in delays.get(port, [])
                              if d == direction and s == "max" and clock == "core_clk"]
                    if not budget or "setup not timed" in notes.get(port, ()):
                        continue
                    budget_values.add(budget[0])
                    if direction == "input":
                        implied = late - flop_mean
                    else:
                        implied = period + flop_mean - setup_margin - (late + slack)
                    headroom = budget[0] - implied
                    if worst is None or headroom < worst[0]:
                        worst = (headroom, implied, budget[0], f"{level}/{port}")
            if worst is None:
                continue
            table.append(f"{group_title(key):28} {direction:6} {values(budget_values):>7} "
                         f"{worst[1]:8.1f} {worst[0]:9.1f}  {worst[3]}")
    with open(options.table, "w") as stream:
        stream.write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
