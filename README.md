# Modbury-DCC

Modbury-DCC is a compressed DRAM-cache engine for eight HBM3 channels of an
inference accelerator, in ASAP7 at 1.06 GHz (943 ps). Each channel has a
hardened partition, `dcc_channel`, that serves the channel's AXI4 port from
the NoC out of 72-byte HBM blocks, each holding one 64-byte line or two
neighbouring lines compressed by base-delta or pattern coding. The top level,
`dcc_top`, places the partition eight times, carries their misses and
writebacks to one 512-bit far-memory port, and hosts the configuration ring.

![Placed channel partition](runs/dcc_channel_place.png)

The design is **not signed off**. It is at its first full-size synthesis and
placement; routing, the clock trees and the whole sign-off run are still to
come, and every open item stands in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, flat, both corners | met | not yet measured | |
| Skew across core flops and SRAM clock pins | at most 100 ps | not yet measured | |
| Insertion delay from the block clock pin | at most 595 ps | not yet measured | |
| Hold buffers | under 10% of cell area | not yet measured | |
| SLVT cells | at most 28% | not yet measured | |
| Partition utilization | 54% | see `runs/` | |
| Top channels | at most 12 um | not yet measured | |
| Static IR drop | at most 3% per rail | not yet measured | |
| Hit throughput | at least 480 blocks / 1,000 cycles | see `runs/` | |
| Write throughput | at least 240 lines / 1,000 cycles | see `runs/` | |
| Hit latency | at most 8 cycles | see `runs/` | |

## Documents

- `doc/plan.rst`: the plan, with units, pipeline, floorplan, clocks, power and budgets.
- `doc/interface.rst`: ports, block format, registers and the outcome of every request.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `doc/integration.rst`: what the chip must provide.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

You need the ASAP7 flow in `$FLOW_HOME`, the sign-off command `signoff`, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks at both levels, the partition through global placement, the floorplan check, equivalence of the placed netlist with the RTL, and the early sign-off of both levels |
| `make place` | Synthesis, floorplan and placement of the partition |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | Every level from a clean checkout, and the sign-off runs |

`build/` holds every generated file. Make it a link to a folder outside the
checkout before the first build.
