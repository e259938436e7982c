# Modbury-DCC

Modbury-DCC is a compressed DRAM-cache engine for eight HBM3 channels of an
inference accelerator, in ASAP7 at 1.06 GHz (943 ps). Each channel has a
hardened partition, `dcc_channel`, that serves the channel's AXI4 port from
the NoC out of 72-byte HBM blocks, each holding one 64-byte line or two
neighbouring lines compressed by base-delta or pattern coding. The top level,
`dcc_top`, places the partition eight times, carries their misses and
writebacks to one 512-bit far-memory port, and hosts the configuration ring.

![The placed block: eight partitions, the keep-out gap with its keep-out on the south edge, and the station windows in the north and south channels](runs/dcc_top_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans; clock trees, routing and the whole sign-off
run are still to come, and every open item stands in `signoff/pending`. The
figures below come from commit f57b85b unless a row says otherwise, with the
records in `runs/`. Timing figures rest on ideal clocks and on the macros'
typical-only views, so they are estimates.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, flat, both corners | met | not measured: no routed levels yet; placed setup at SS is -33.2 ps in the partition and -57.9 ps at the top, hold +20.6 and +10.1 ps | `runs/place_dcc_channel.rst`, `runs/place_dcc_top.rst` |
| Skew across core flops and SRAM clock pins | at most 100 ps | not measured: no clock tree yet | |
| Insertion delay from the block clock pin | at most 595 ps | not measured: no clock tree yet | |
| Hold buffers | under 10% of cell area | not measured: no hold repair yet | |
| SLVT cells | at most 28% | 5.9% of the partition's placed cells; the top's not measured | `make place`, `scripts/slvt_share.sh` |
| Partition utilization | 54% | sized at 54%, 57.0% once placed | `runs/place_dcc_channel.rst` |
| Top channels | at most 12 um, the gap aside | 11.952 um, gap 59.904 um | `make check-top-floorplan` |
| Static IR drop | at most 3% per rail | not measured: no power analysis yet | |
| Hit throughput | at least 480 blocks / 1,000 cycles | 498.4 (partition), 481.9 (top, least channel) | sign-off bench, `+test=workload` |
| Write throughput | at least 240 lines / 1,000 cycles | 325.2 (partition), 321.2 (top, least channel) | sign-off bench, `+test=workload` |
| Hit latency | at most 8 cycles | 6 (partition), 6 (top, most) | sign-off bench, `+test=latency` |

| Size | Plan | Measured |
|---|---|---|
| Partition cells at synthesis | 24,000 (requirements), 32,000 placed (plan) | 54,323, of them 17,432 registers (`runs/synthesis.rst`) |
| Top's own cells at synthesis | 12,000 | 15,241 |
| Partition outline | 72 x 220 um | 94.608 x 280.26 um |
| Block outline | 732 x 244 um | 912.4 x 304.0 um (3.0:1) |

The partition holds 2.2 times the requirements' cell estimate and more than
the 48,000 that its limits file names as a ceiling, mostly in the staging
and victim address tables and the wide port and queue registers. Its outline
was widened so that the block stays at 3:1. The top's global route still
overflows in the north and south channels (15,449 tracks), which is the
main open item of the layout.

The partition's bench catches 29 of 30 drawn mutants and 18 of 20 in control
logic; the top's catches 22 of 30, below the bar of 26, which is listed
(`runs/mutants.rst`). The protocol models, the equivalence of the placed
partition with the RTL and the early sign-off of both levels pass.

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
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks at both levels (the whole run took 27 minutes in a fresh clone, 17 of them the top's mutants); the partition through placement with its floorplan, slack, SLVT, equivalence and early checks; and the top's early check on its synthesized netlist. Each check that fails must be listed in `signoff/pending` |
| `make place` | Synthesis, floorplan and placement of the partition |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |
| `make top-place top-timing top-route` | The top through placement, its timing at SS and FF and its congestion |
| `make signoff` | The partition's whole sign-off run; it fails until the levels are routed |

`build/` holds every generated file. Make it a link to a folder outside the
checkout before the first build.
