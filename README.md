# Modbury-DCC

Modbury-DCC is a compressed DRAM-cache engine for eight HBM3 channels of an
inference accelerator, in ASAP7 at 1.06 GHz (943 ps). Each channel has a
hardened partition, `dcc_channel`, that serves the channel's AXI4 port from
the NoC out of 72-byte HBM blocks, each holding one 64-byte line or two
neighbouring lines compressed by base-delta or pattern coding. The top level,
`dcc_top`, places the partition eight times, carries their misses and
writebacks to one 512-bit far-memory port, and hosts the configuration ring.

![The routed block: eight partitions with the chains through them, the stations in the channels between them, the keep-out gap, and the clock trunk along the north channel with its drops into each channel](runs/dcc_top_small.png)

The block is signed off as release 1.3, which adds a pairing switch (CTRL
bit 2, `pair_off`) to release 1.2 by a functional ECO on its databases. One
`make signoff` from a clean clone of commit ca1a208 builds release 1.2,
then the ECO, and ends SIGNOFF PASS for all four configurations: release
1.2's and the ECO's at both levels (the ECO's partition setup +35.2 ps at
SS and hold +10.2 ps at FF, its top +3.4 ps and +8.8 ps, no DRC marker, no
slew over its limit; `runs/signoff.csv`). Every one of the project's own
checks passes on the layouts of both releases: flat timing in both modes at
both corners, and the flat clock report with insertion at 584.5 ps at SS
against 595. `signoff/pending` is empty. Figures that rest on the macros'
typical-only views are estimates.

**RTL freeze:** the RTL was frozen at commit 5dbdb73. Two changes followed
with their reasons: the chains through the partitions with a skid register
in every eastbound station (2ae9880, 3ec6383; the top's congestion and a
ready that crossed two partitions in a cycle), and a well-defined read of
the AXI interface's response slots (503341c; the equivalence job's
don't-care on unknown values).

## Targets

All figures are release 1.3's and come from one `make signoff` of the
release build (below): the whole sign-off run of each of the ECO's
configurations, and the flat figures from `scripts/flat_timing.tcl` and
`scripts/flat_clock.tcl` on both levels' netlists and parasitics from those
runs (`runs/release.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, flat, SS | met | +1.3 ps (func), +19.1 ps (shift) | `scripts/flat_timing.tcl` |
| Hold, flat, FF | met | +11.3 ps (func), +8.8 ps (shift) | `scripts/flat_timing.tcl` |
| Setup and hold of each level | met | partition +35.2 ps setup (SS) and +10.2 ps hold (FF); top +3.4 ps and +8.8 ps; every mode and corner | sign-off, `slack` |
| Skew across core flops and SRAM clock pins | at most 100 ps | 62.0 ps (SS), 51.8 ps (FF) | `scripts/flat_clock.tcl` |
| Insertion delay from the block clock pin | at most 595 ps | 584.5 ps (SS), 422.2 ps (FF) | `scripts/flat_clock.tcl` |
| Hold buffers | under 10% of cell area | 1.81% flat (partition 1.10%, top 11.82%) | `scripts/cell_shares.py` |
| SLVT cells | at most 28% | 11.67% flat (partition 12.21%, top 5.78%) | `scripts/cell_shares.py` |
| Partition utilization | 54% | 54.9% as the floorplan is sized; 61.1% routed | `scripts/cell_shares.py` |
| Top channels | at most 12 um, the gap aside | 11.952 um, gap 60.336 um | `make check-top-floorplan` |
| Static IR drop | at most 3% per rail | VDD 2.02% and VSS 1.69% summed (partition 0.75% and 0.67%, top 1.27% and 1.02%) | sign-off, `ir` at each level; `scripts/ir_drop_sum.py` |
| Hit throughput | at least 480 blocks / 1,000 cycles | 480.9 (partition), 481.9 (top, least channel) | sign-off bench, `+test=workload` |
| Write throughput, switch off | at least 240 lines / 1,000 cycles | 322.5 (partition), 321.2 (top, least channel) | sign-off bench, `+test=workload` |
| Write throughput, switch on | about 125 lines / 1,000 cycles with every channel writing pairs (`doc/interface.rst`) | paired 266.5 (partition), 145.5 (top, least channel); one pair in turn 24.1 and 22.2 | sign-off bench, `+test=workload` (`doc/testplan.rst`) |
| Hit latency | at most 8 cycles | 6 (partition), 6 (top, most, on every channel) | sign-off bench, `+test=latency` |

| Size | Plan | Measured |
|---|---|---|
| Partition cells at synthesis | about 55,000 (the first synthesis sets the plan; the requirements estimate 24,000) | 54,913 in sign-off's `size` check (the synthesis log's 54,919 counts the six macros too), of them about 17,400 registers |
| Partition cells routed | about 68,000 | 67,134 (11,856 um2), release 1.2's 67,120 and the ECO's 14 |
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
and the mutants checks pass (release 1.2: partition 29 of 30 and 18 of 20,
top 29 of 30 and 20 of 20, `runs/mutants.rst`; release 1.3: partition 29 of
30 and 17 of 20, top 28 of 30 and 19 of 20). The scan shift simulation flushes all
nine chains of both final netlists, and the four-state simulation finds no
control output unknown after reset at either level.

## Release 1.3

Release 1.3 is this tree. One `make signoff` from a clean clone of commit
ca1a208 built release 1.2 and then the ECO and signed both off, and `make
handoff` followed in the same clone (`runs/release.rst`); the later commits
change records and documents only. `signoff run --release` passes on both
of the ECO's configurations.

The ECO (`runs/eco_pair_off.rst`) adds CTRL bit 2, `pair_off`, with which
a placement never keeps a partner line (`doc/interface.rst`). The RTL and
testbench changes are patches in `eco/pair_off/` that `make eco-sources`
applies to a copy of the frozen sources, which stay release 1.2's. The
layout change is a script on release 1.2's final partition database
(`eco/pair_off/eco.tcl`): three scan flops and eleven gates placed on free
row space beside their loads, no placed cell moved or removed, 48 nets
rerouted, each new flop stitched into the nearest chain of its clock. The
top keeps its cells, placement and wires; its timing ECO moves 49 hold
buffers on flat port paths within 5 ps of their setup limit to the SLVT
threshold in place, because the port budgets' reference register moved
with the new flops and took 3.6 ps from every input budget in flat timing.
Each level's ECO configuration (`signoff/*_pair_off.toml`) includes the
same locked limits, compares the layout with release 1.2's final DEF in its
`[frozen]` table, and holds goals on the change's size.

Open: the flat setup margin is +1.3 ps at SS, and the reference register
that the port budgets count from moves by a few picoseconds with any change
of the clock tree's sinks; the per-level clock budgets are exceeded as in
release 1.2 (trunk up to 319.1 ps against 310, partition tree 265.5 ps
against 245); the top's global route leaves 28 tracks of overflow at the
south edge's pins, which the detailed router clears.

## Release 1.2

Release 1.2 stays buildable by `make final` and `make top-final`, and `make
signoff` signs it off beside release 1.3. Its layouts were first built by
one `make signoff` from a clean clone of commit fbde65d, and `make handoff`
followed in the same clone (`runs/release.rst`). It differs from release 1.1 in three changes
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
| `make ci` | The test command: sign-off's lock, design, bench and coverage checks at both levels of release 1.2, and with mutants on the ECO's patched copy, and the white-box test; the partition through placement with its floorplan, slack, SLVT, equivalence and early checks; and the top placed on the placed partition's views, with its early check. Each check that fails must be listed in `signoff/pending` |
| `make final` | The partition to GDS: synthesis, floorplan, placement, clock tree, routing, the ECO stage and the final stage |
| `make eco`, `make top-eco` | The ECO stage of each level on its routed database (`flow/eco.tcl`): output drivers in the partition, slew, hold and setup at the top, and the AXI outputs aimed inside their budgets (`constraints/*_eco.sdc`) |
| `make top-final` | The top to GDS, on the routed partition's abstract and views |
| `make signoff` | Both levels from a clean checkout to GDS, the pairing switch's ECO on them, the whole sign-off run of each level of both releases, and the project's own checks on both releases' layouts: scan shift and four-state reset simulations, flat timing and the flat clock report, cell shares, the IR drop sum and the floorplan checks |
| `make eco-sources`, `make eco-layout`, `make eco-top` | The ECO: the patched copy of the RTL and testbenches, the partition's layout change, and the top merged and timed with it (`Makefile.eco`) |
| `make eco-equiv`, `make eco-whitebox` | Equivalence of the patched RTL, its synthesis and the ECO's final netlist; the white-box test of the switch's landing |
| `make handoff` | After `make signoff`: release 1.3's hand-off views in `build/handoff`, the block's GDS, abstract and slow, fast and typical timing views, the partition's abstract and timing views, both levels' netlists and parasitics, and the constraints by mode, standing alone |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |

`build/` holds every generated file. Make it a link to a folder outside the
checkout before the first build.
