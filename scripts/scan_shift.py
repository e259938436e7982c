#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import os
import random
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402
from gatesim import progress  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
PERIOD_NS = 10


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.polarity = 0
        self.lockups = 0
        self.end = None
        self.fault = None
        self.blocks = []


class Tracer:
    def __init__(self, modules, directions, scan_in, scan_out):
        self.modules = modules
        self.directions = directions
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.connectivity = {}
        self.segments = {}
        self.visited = {}

    def netlist(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = gatesim.Connectivity(self.modules[name], self.directions)
        return self.connectivity[name]

    def scan_flops(self, name):
        return [i for i in self.modules[name].instances if SCAN_FLOP.match(i.cell)]

    # Find the next chain elements on a net, through buffers and inverters
    def next_elements(self, connectivity, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, polarity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in connectivity.port_of.get(net, []):
                if bit.startswith(self.scan_out + "["):
                    found.append(("port", int(bit[len(self.scan_out) + 1:-1]), polarity))
            for instance, pin, position in connectivity.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, polarity))
                elif LATCH.match(instance.cell) and pin == "D":
                    found.append(("latch", instance, polarity))
                elif BUFFER.match(instance.cell) and pin == "A":
                    output = connectivity.net_of(instance, "Y")
                    if output is not None:
                        frontier.append((output, polarity))
                elif INVERTER.match(instance.cell) and pin == "A":
                    output = connectivity.net_of(instance, "Y")
                    if output is not None:
                        frontier.append((output, polarity ^ 1))
                elif instance.cell in self.modules and pin == self.scan_in:
                    width = len(instance.pins[pin])
                    found.append(("block", (instance, width - 1 - position), polarity))
        return found

    def trace(self, module_name, index):
        connectivity = self.netlist(module_name)
        module = self.modules[module_name]
        visited = self.visited.setdefault(module_name, {})
        chain = Chain(index)
        net = connectivity.find(f"{self.scan_in}[{index}]")
        where = f"{self.scan_in}[{index}]"
        while True:
            found = self.next_elements(connectivity, net)
            if not found:
                chain.fault = f"broken after {where}: net {net} reaches no scan input"
                return chain
            if len(found) > 1:
                names = ", ".join(describe(element) for element in found[:4])
                chain.fault = f"forks after {where}: net {net} reaches {names}"
                return chain
            kind, element, polarity = found[0]
            chain.polarity ^= polarity
            if kind == "port":
                chain.end = element
                if element != index:
                    chain.fault = f"ends at {self.scan_out}[{element}]"
                return chain
            if kind == "flop":
                if element.name in visited:
                    chain.fault = f"reaches {element.name} a second time (chain {visited[element.name]})"
                    return chain
                visited[element.name] = index
                chain.length += 1
                chain.polarity ^= 1
                net = connectivity.net_of(element, "QN")
            elif kind == "latch":
                chain.lockups += 1
                net = connectivity.net_of(element, "Q")
            else:
                instance, port_index = element
                segment = self.segment(instance.cell, port_index)
                if segment.fault is not None:
                    chain.fault = f"in {instance.name}: chain {port_index} {segment.fault}"
                    return chain
                chain.blocks.append((instance.name, port_index, segment.end))
                chain.length += segment.length
                chain.polarity ^= segment.polarity
                chain.lockups += segment.lockups
                bits = instance.pins.get(self.scan_out, [])
                position = len(bits) - 1 - segment.end
                net = connectivity.net_of(instance, self.scan_out, position) if 0 <= position < len(bits) else None
            where = describe(found[0])
            if net is None:
                chain.fault = f"broken at {where}: its output is not connected"
                return chain
            if chain.length > 10 * len(module.instances) + 10:
                chain.fault = "does not end"
                return chain

    def segment(self, module_name, index):
        key = (module_name, index)
        if key not in self.segments:
            self.segments[key] = self.trace(module_name, index)
        return self.segments[key]


def describe(element):
    kind, item, _ = element
    if kind == "port":
        return f"port {item}"
    if kind == "block":
        return f"{item[0].name} chain {item[1]}"
    return item.name


def arguments():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist, then shift a "
                                     "pseudo-random pattern through all of them in simulation.")
    parser.add_argument("netlists", nargs="+", help="netlist files, the level first and its partitions beside it")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--work", required=True, help="folder for the testbench, models and log")
    parser.add_argument("--simulator", default=os.environ.get("GATESIM"),
                        help="command that compiles and runs a file list, with {files} and {top} in it")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--models", nargs="*", default=["models/fakeram7_64x256.sv",
                                                        "models/fakeregfile_128x64.sv"])
    parser.add_argument("--bits", type=int, default=0,
                        help="pattern bits checked on the longest chain (default: its length)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clocks", default="core_clk,ring_clk")
    parser.add_argument("--resets", default="core_rst_n,ring_rst_n", help="held at 1, active low")
    parser.add_argument("--enables", default="scan_en,test_mode", help="held at 1")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    return parser.parse_args()


def write_bench(path, module, options, cycles):
    clocks = options.clocks.split(",")
    held = options.resets.split(",") + options.enables.split(",")
    connections = []
    for port in module.ports:
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in held:
            connections.append(f".{port}(1'b1)")
        elif port == options.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == options.scan_out:
            connections.append(f".{port}(scan_out)")
        elif module.directions.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    width = len(module.bits(options.scan_in))
    half = PERIOD_NS / 2
    quarter = PERIOD_NS / 4
    text = f"""// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_bench;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [{cycles}];

  {module.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Apply one bit a chain each cycle and sample the outputs before the rising edge
  initial begin
    $readmemb("pattern.txt", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #{quarter};
      $display("SHIFT %0d %b", cycle, scan_out);
      #{quarter};
      clock = 1'b1;
      #{half};
      clock = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


def main():
    options = arguments()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    # Read the netlists and the pins of the cells
    modules = gatesim.read_netlists(options.netlists)
    if options.top not in modules:
        sys.exit(f"FAIL: no module {options.top} in {' '.join(options.netlists)}")
    top = modules[options.top]
    models = gatesim.platform_models(options.platform, os.path.join(options.work, "cells"))
    models += [os.path.abspath(path) for path in options.models]
    directions = gatesim.cell_directions(models)
    for name, module in modules.items():
        directions[name] = dict(module.directions)

    # Trace every chain
    width = len(top.bits(options.scan_in))
    if width != len(top.bits(options.scan_out)) or width == 0:
        sys.exit(f"FAIL: {options.top} has {width} scan inputs and {len(top.bits(options.scan_out))} scan outputs")
    tracer = Tracer(modules, directions, options.scan_in, options.scan_out)
    chains = [tracer.trace(options.top, k) for k in range(width)]
    faults = []
    for chain in chains:
        route = " ".join(f"{name}:{index}" for name, index, _ in chain.blocks)
        if chain.fault is None:
            progress(f"Chain {chain.index}: {chain.length} flops, "
                     f"{'inverted' if chain.polarity else 'same polarity'}, {chain.lockups} lockup latches"
                     + (f", through {route}" if route else ""))
        else:
            faults.append(f"chain {chain.index} {chain.fault.split(':')[0]}")
            progress(f"Chain {chain.index}: FAULT {chain.fault} (after {chain.length} flops)")

    # Every scan flop of every level must sit on exactly one chain
    for name in tracer.connectivity:
        flops = tracer.scan_flops(name)
        used = tracer.visited.get(name, {})
        missing = [flop.name for flop in flops if flop.name not in used]
        progress(f"Module {name}: {len(flops)} scan flops, {len(used)} on chains")
        if missing:
            faults.append(f"{len(missing)} scan flops of {name} on no chain")
            progress(f"FAULT: {len(missing)} scan flops of {name} lie on no chain, such as "
                     + ", ".join(missing[:3]))
    progress(f"Traced in {time.time() - started:.1f} s")
    if faults:
        print("FAIL: " + "; ".join(faults))
        return 1
    if options.trace_only:
        print("PASS: every chain traced")
        return 0

    # Write the pattern, the testbench and the file list
    longest = max(chain.length for chain in chains)
    cycles = longest + (options.bits or longest) + 2
    generator = random.Random(options.seed)
    pattern = [[generator.randrange(2) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(options.work, "pattern.txt"), "w") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.join(options.work, "scan_shift_bench.sv")
    write_bench(bench, top, options, cycles)
    file_list = os.path.join(options.work, "files.f")
    gatesim.write_file_list(file_list, bench, models, options.netlists)

    # Run the simulator and compare each sample as it comes
    if not options.simulator:
        print("FAIL: no simulator command (set GATESIM or --simulator)")
        return 1
    command = options.simulator.format(files=os.path.abspath(file_list), top="scan_shift_bench")
    progress(f"Simulating {cycles} shift cycles: {command}")
    checked = [0] * width
    mismatches = [0] * width
    first_mismatch = [None] * width
    last = {"cycle": -1, "ended": False}
    log_path = os.path.join(options.work, "simulation.log")
    simulated = time.time()

    def compare(line):
        fields = line.split()
        if fields[:2] == ["SHIFT", "END"]:
            last["ended"] = True
            return
        if len(fields) != 3 or fields[0] != "SHIFT":
            return
        cycle = int(fields[1])
        sample = fields[2][::-1]
        last["cycle"] = cycle
        for chain in chains:
            k = chain.index
            if cycle < chain.length:
                continue
            expected = pattern[cycle - chain.length][k] ^ chain.polarity
            checked[k] += 1
            if sample[k] != str(expected):
                mismatches[k] += 1
                if first_mismatch[k] is None:
                    first_mismatch[k] = (cycle, sample[k], expected)
        if cycle % 1000 == 0:
            progress(f"  cycle {cycle} of {cycles}, {sum(mismatches)} mismatches so far, "
                     f"{time.time() - simulated:.0f} s")

    status = gatesim.simulate(command, options.work, log_path, compare)
    progress(f"Simulated in {time.time() - simulated:.0f} s, exit {status}, log {log_path}")

    # Report each chain
    print(f"{'chain':>5}  {'length':>6}  {'polarity':>8}  {'checked':>7}  {'mismatches':>10}")
    for chain in chains:
        k = chain.index
        print(f"{k:>5}  {chain.length:>6}  {'inverted' if chain.polarity else 'same':>8}  "
              f"{checked[k]:>7}  {mismatches[k]:>10}")
        if first_mismatch[k] is not None:
            cycle, got, expected = first_mismatch[k]
            print(f"       first mismatch at cycle {cycle}: {got}, expected {expected}")
    failed = []
    if status != 0:
        failed.append(f"the simulator exited with {status}")
    if not last["ended"] or last["cycle"] != cycles - 1:
        failed.append(f"the run stopped at cycle {last['cycle']} of {cycles}")
    if sum(mismatches):
        failed.append("mismatches on chain " + ", ".join(str(k) for k in range(width) if mismatches[k]))
    if min(checked) == 0:
        failed.append("a chain was not checked")
    print(f"Elapsed {time.time() - started:.0f} s")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print(f"PASS: {width} chains, {sum(checked)} bits checked, none mismatched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
