# Modbury-DCC

Modbury-DCC is a compressed DRAM-cache engine for eight HBM3 channels of an
inference accelerator, in ASAP7 at 1.06 GHz (943 ps). Each channel has a
hardened partition, `dcc_channel`, that serves the channel's AXI4 port from
the NoC out of 72-byte HBM blocks, each holding one 64-byte line or two
neighbouring lines compressed by base-delta or pattern coding. The top level,
`dcc_top`, places the partition eight times, carries their misses and
writebacks to one 512-bit far-memory port, and hosts the configuration ring.

![The routed block: eight partitions with the chains through them, the stations in the channels between them, the keep-out gap, and the clock trunk along the north channel with its drops into each channel](runs/dcc_top_small.png)

The block is signed off. One `make signoff` from a clean clone of commit
fbde65d ends SIGNOFF PASS at both levels (partition setup +33.3 ps at SS and
hold +10.2 ps at FF, top +0.1 ps and +8.8 ps, no DRC marker, no slew over
its limit; `runs/signoff.csv`), and every one of the project's own checks
passes: flat timing in both modes at both corners, and the flat clock
report with insertion at 584.5 ps at SS against 595 (`runs/trunk_lane.rst`).
`signoff/pending` is empty. Figures that rest on the macros' typical-only
views are estimates.

**RTL freeze:** the RTL was frozen at commit 5dbdb73. Two changes followed
with their reasons: the chains through the partitions with a skid register
in every eastbound station (2ae9880, 3ec6383; the top's congestion and a
ready that crossed two partitions in a cycle), and a well-defined read of
the AXI interface's response slots (503341c; the equivalence job's
don't-care on unknown values).

## Targets

All figures come from one `make signoff` of the release build (below):
the whole sign-off run of each level, and the flat figures from
`scripts/flat_timing.tcl` and `scripts/flat_clock.tcl` on both levels'
netlists and parasitics from those runs (`runs/trunk_lane.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, flat, SS | met | +0.5 ps (func), +11.0 ps (shift) | `scripts/flat_timing.tcl` |
| Hold, flat, FF | met | +11.3 ps (func), +8.8 ps (shift) | `scripts/flat_timing.tcl` |
| Setup and hold of each level | met | partition +33.3 ps setup (SS) and +10.2 ps hold (FF); top +0.1 ps and +8.8 ps; every mode and corner | sign-off, `slack` |
| Skew across core flops and SRAM clock pins | at most 100 ps | 62.2 ps (SS), 51.9 ps (FF) | `scripts/flat_clock.tcl` |
| Insertion delay from the block clock pin | at most 595 ps | 584.5 ps (SS), 422.2 ps (FF) | `scripts/flat_clock.tcl` |
| Hold buffers | under 10% of cell area | 1.81% flat (partition 1.10%, top 11.82%) | `scripts/cell_shares.py` |
| SLVT cells | at most 28% | 11.67% flat (partition 12.21%, top 5.68%) | `scripts/cell_shares.py` |
| Partition utilization | 54% | 54.9% as the floorplan is sized; 61.1% routed | `scripts/cell_shares.py` |
| Top channels | at most 12 um, the gap aside | 11.952 um, gap 60.336 um | `make check-top-floorplan` |
| Static IR drop | at most 3% per rail | VDD 2.01% and VSS 1.69% summed (partition 0.75% and 0.67%, top 1.26% and 1.02%) | sign-off, `ir` at each level; `scripts/ir_drop_sum.py` |
| Hit throughput | at least 480 blocks / 1,000 cycles | 480.9 (partition), 481.9 (top, least channel) | sign-off bench, `+test=workload` |
| Write throughput | at least 240 lines / 1,000 cycles | 322.5 (partition), 321.2 (top, least channel) | sign-off bench, `+test=workload` |
| Hit latency | at most 8 cycles | 6 (partition), 6 (top, most, on every channel) | sign-off bench, `+test=latency` |

| Size | Plan | Measured |
|---|---|---|
| Partition cells at synthesis | about 55,000 (the first synthesis sets the plan; the requirements estimate 24,000) | 54,913 in sign-off's `size` check (the synthesis log's 54,919 counts the six macros too), of them about 17,400 registers |
| Partition cells routed | about 68,000 | 67,120 (11,854 um2) |
| Top's own cells at synthesis | 12,000 | 16,568 |
| Block cells, flat | about 204,000 (requirements) | 585,703 |
| Partition outline | 94.6 x 280.3 um (54% of its synthesized area) | 94.608 x 280.26 um |
| Block outline | at most 285,000 um2 | 912.8 x 304.0 um (277,500 um2, 3.0:1) |

The partition holds 2.2 times the requirements' cell estimate, mostly in
the staging and victim address tables and the wide port and queue
registers; the plan takes the synthesized size, and the outline is sized
from it. The trunk reaches the partitions' clock pins 313 to 319 ps after
the block pin (budget 310 ps), and the partition's tree takes 265 ps to its
latest flop (budget 245 ps), so insertion is 584.5 ps at SS against its
target of 595. It was 691 ps in the first pass, 630 ps in the second, 613
ps in the third and 617 ps in release 1.1. Keeping the trunk's east-west
runs on a lane without rails through the north strip, where they no longer
step over the via stacks of the strip's rails, took the rest
(`runs/trunk_lane.rst`). The SRAM clock pins lead the registers that feed
them by 27 to 45 ps at SS, and each partition's sinks spread over 54.7 ps.

Both benches pass, coverage is 100% of lines and branches at both levels,
and the mutants checks pass (partition 29 of 30 and 18 of 20, top 29 of 30
and 20 of 20; `runs/mutants.rst`). The scan shift simulation flushes all
nine chains of both final netlists, and the four-state simulation finds no
control output unknown after reset at either level.

## Release 1.2

Release 1.2 is this tree. Its layouts were built by one `make signoff`
from a clean clone of commit fbde65d, and `make handoff` followed in the
same clone (`runs/release.rst`); the later commits change records,
documents and pictures only. It differs from release 1.1 in three changes
to the flow: the trunk's lane in the north strip, with the ring clock's
tree held off M6 (88530fc, 29eb9a9); a delay buffer before the clock
buffer of any macro that the partition's ECO stage finds more than 50 ps
early (a518ad8); and more hold padding on the far-memory inputs in the
top's ECO (fbde65d). Both levels end SIGNOFF PASS, and every one of the
project's own checks passes. `signoff run --release` passes at both levels
on the same layouts (`runs/release.rst`). It contains the RTL and
benches, both levels' flows with their ECO stages, the constraints by mode,
the sign-off configurations, and the hand-off views that `make handoff`
builds (`doc/integration.rst`).

## Documents

- `doc/plan.rst`: the plan, with units, pipeline, floorplan, clocks, power and budgets.
- `doc/interface.rst`: ports, block format, registers and the outcome of every request.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `doc/integration.rst`: what the chip must provide, and the partition's clock-latency budget.
- `doc/testplan.rst`: each verification clause of the requirements with the run that covers it at each level.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

You need the ASAP7 flow in `$FLOW_HOME`, the sign-off command `signoff`, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks at both levels; the partition through placement with its floorplan, slack, SLVT, equivalence and early checks; and the top placed on the placed partition's views, with its early check. Each check that fails must be listed in `signoff/pending` |
| `make final` | The partition to GDS: synthesis, floorplan, placement, clock tree, routing, the ECO stage and the final stage |
| `make eco`, `make top-eco` | The ECO stage of each level on its routed database (`flow/eco.tcl`): output drivers in the partition, slew, hold and setup at the top, and the AXI outputs aimed inside their budgets (`constraints/*_eco.sdc`) |
| `make top-final` | The top to GDS, on the routed partition's abstract and views |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off run of each, and the project's own checks: scan shift and four-state reset simulations, flat timing and the flat clock report, cell shares, the IR drop sum and the floorplan checks |
| `make handoff` | After `make signoff`: the hand-off views in `build/handoff`, the block's GDS, abstract and slow, fast and typical timing views, both levels' netlists and parasitics, and the constraints by mode |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |

`build/` holds every generated file. Make it a link to a folder outside the
checkout before the first build.
