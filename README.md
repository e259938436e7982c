# Modbury-DCC

Modbury-DCC is a compressed DRAM-cache engine for eight HBM3 channels of an
inference accelerator, in ASAP7 at 1.06 GHz (943 ps). Each channel has a
hardened partition, `dcc_channel`, that serves the channel's AXI4 port from
the NoC out of 72-byte HBM blocks, each holding one 64-byte line or two
neighbouring lines compressed by base-delta or pattern coding. The top level,
`dcc_top`, places the partition eight times, carries their misses and
writebacks to one 512-bit far-memory port, and hosts the configuration ring.

![The routed block: eight partitions with the chains through them, the stations in the channels between them, the keep-out gap, and the clock trunk along the north channel with its drops into each channel](runs/dcc_top_small.png)

Release 1.4 is built from the RTL with the pairing switch (CTRL bit 2,
`pair_off`) and three repairs: a sweep asked for on a running channel no
longer cuts a placement's block write, writes are placed at the
compressor's rate, and STATUS reads the core reset's state. One
`make signoff` from a clean clone of commit b37089d builds both levels and
ends SIGNOFF PASS at both (partition setup +21.9 ps at SS and hold +9.6 ps
at FF, top +12.3 ps and +1.8 ps, no DRC marker, no slew over its limit;
`runs/signoff.csv`). Two of the project's own checks miss, so the block is
not signed off: insertion from the block clock pin is 598.8 ps at SS
against 595, and the partition's utilization is 55.1% against 54%. Flat
timing, skew, the hold-buffer and SLVT shares, the IR sum, the floorplan
checks and the scan and four-state simulations pass. Both misses, and CI's placed-timing
gate on the partition (below), stand in `signoff/pending`.
Figures that rest on the macros' typical-only views are estimates.

**RTL freeze:** the RTL was frozen at commit 5dbdb73. These changes followed
with their reasons: the chains through the partitions with a skid register
in every eastbound station (2ae9880, 3ec6383; the top's congestion and a
ready that crossed two partitions in a cycle), a well-defined read of the
AXI interface's response slots (503341c; the equivalence job's don't-care
on unknown values), the pairing switch folded in from its ECO (06f380c),
and the repairs of release 1.4 (085b718, e3f475c).

## Targets

All figures are release 1.4's and come from one `make signoff` of the
release build (below): the whole sign-off run of each level, and the flat
figures from `scripts/flat_timing.tcl` and `scripts/flat_clock.tcl` on
both levels' netlists and parasitics from those runs (`runs/release.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, flat, SS | met | +11.7 ps (func), +157.0 ps (shift) | `scripts/flat_timing.tcl` |
| Hold, flat, FF | met | +9.7 ps (func), +9.1 ps (shift) | `scripts/flat_timing.tcl` |
| Setup and hold of each level | met | partition +21.9 ps setup (SS) and +9.6 ps hold (FF); top +12.3 ps and +1.8 ps; every mode and corner | sign-off, `slack` |
| Skew across core flops and SRAM clock pins | at most 100 ps | 77.6 ps (SS), 72.0 ps (FF) | `scripts/flat_clock.tcl` |
| Insertion delay from the block clock pin | at most 595 ps | **598.8 ps (SS), missed**; 439.6 ps (FF) | `scripts/flat_clock.tcl` |
| Hold buffers | under 10% of cell area | 2.28% flat (partition 2.14%, top 4.45%) | `scripts/cell_shares.py` |
| SLVT cells | at most 28% | 11.50% flat (partition 11.88%, top 6.58%) | `scripts/cell_shares.py` |
| Partition utilization | 54% | **55.1% as the floorplan is sized, missed** (the check allows 53 to 55%); 61.7% routed | `scripts/cell_shares.py` |
| Top channels | at most 12 um, the gap aside | 11.952 um, gap 60.336 um | `make check-top-floorplan` |
| Static IR drop | at most 3% per rail | VDD 1.93% and VSS 1.78% summed (partition 0.67% and 0.72%, top 1.26% and 1.06%) | sign-off, `ir` at each level; `scripts/ir_drop_sum.py` |
| Hit throughput | at least 480 blocks / 1,000 cycles | 480.9 (partition), 481.9 (top, least channel) | sign-off bench, `+test=workload` |
| Write throughput, switch off | at least 240 lines / 1,000 cycles | 422.5 (partition), 413.2 (top, least channel); with a controller that answers at once 500.0 at both levels | sign-off bench, `+test=workload`, `+test=write_rate` |
| Write throughput, switch on | about 125 lines / 1,000 cycles with every channel writing pairs (`doc/interface.rst`) | paired 290 (partition), 146.8 (top, least channel); one pair in turn 25 and 21.4 | sign-off bench, `+test=workload` (`doc/testplan.rst`) |
| Hit latency | at most 8 cycles | 6 (partition), 6 (top, most, on every channel) | sign-off bench, `+test=latency` |

| Size | Plan | Measured |
|---|---|---|
| Partition cells at synthesis | about 55,000 (the first synthesis sets the plan; the requirements estimate 24,000) | 55,290 in sign-off's `size` check, of them about 17,500 registers |
| Partition cells routed | about 68,000 | 69,555 (12,025 um2) |
| Top's own cells at synthesis | 12,000 | 16,570 |
| Block cells, flat | about 204,000 (requirements) | 599,111 |
| Partition outline | 94.6 x 280.3 um (54% of its synthesized area) | 94.608 x 280.26 um |
| Block outline | at most 285,000 um2 | 912.8 x 304.0 um (277,500 um2, 3.0:1) |

The partition holds 2.3 times the requirements' cell estimate, mostly in
the staging and victim address tables and the wide port and queue
registers; the plan takes the synthesized size, and the outline is sized
from it. The trunk reaches the partitions' clock pins 312.6
to 319.1 ps after the block pin (budget 310 ps), as in release 1.3, and the
partition's tree takes 279.7 ps to its latest flop (budget 245 ps, 265.5 ps
in release 1.3), where the tree builder gave part of the repaired partition
a fourth level, so insertion is 598.8 ps at SS against its target of 595.
The SRAM clock pins lead the registers that feed them by 15 to 40 ps at
SS, and each partition's sinks spread over 70.1 ps.

Both benches pass, coverage is 100% of lines and branches at both levels,
and the mutants checks pass (partition 29 of 30 and 19 of 20, top 29 of 30 and 19 of 20,
`runs/mutants.rst`). The width bench places 250.0 lines per 1,000 cycles at
16 bytes and 500.0 at 64. The scan shift simulation flushes all nine chains
of both final netlists, and the four-state simulation finds no control
output unknown after reset at either level.

CI's placed-timing gate on the partition reads -85.6 ps against -47 ps, on
five `axi_rdata` outputs whose drivers stand 115 to 127 um from their pins
once placed. The partition's ECO stage after routing drives each of them
from beside its pin, and the routed partition meets setup, so the gate's
miss stands in `signoff/pending`.

## Release 1.4

Release 1.4 is this tree. One `make signoff` from a clean clone of commit
b37089d built both levels and signed them off, and `make handoff` followed
in the same clone (`runs/release.rst`); the later commits change records,
documents and the pending list only. It differs from release 1.3 in:

- The pairing switch is part of `rtl/` and `tb/` and is laid out with the
  rest, no longer added by an ECO.
- The RTL repairs (`doc/interface.rst`, Initialization and Throughput and
  latency; `doc/design_review.rst`, F1 to F3): placements are held while a
  sweep is asked for or running, and the sweep starts once no block lock is
  held; a write group may search while the last one decides, the
  placement head is replaced at once, and the compressor's feed reads
  ahead; the core reset reaches the ring domain through a synchronizer and
  clears STATUS bits 1 to 4.
- The tests for them at both levels, an always-on monitor of every block
  write, and the width bench (`doc/testplan.rst`).
- The flow: the partition's global router keeps 10% of M3 and M5 in
  reserve, and the top's ECO stage ends by moving the regular-threshold
  cells on its slowest paths to SLVT (`runs/layout_repairs.rst`).

Open: insertion 598.8 ps at SS against 595 and the partition's
utilization 55.1% against 54%, both from the repaired partition's larger
netlist in the same outline and tree; the per-level clock budgets are
exceeded (trunk up to 319.1 ps against 310, partition tree 279.7 ps against
245); the top's hold margin is +1.8 ps on `fm_rsp_data` at FF, where
sign-off reads the far-memory inputs some 13 ps worse than the flow's own
sessions; CI's placed-timing gate on the partition; and the mutant
survivors listed in `runs/mutants.rst`, which change only timing and have
no new test. `signoff run --release` passes at both levels
(`runs/release.rst`).

## Earlier releases

Release 1.3 added the pairing switch to release 1.2 by a functional ECO on
release 1.2's databases (`runs/eco_pair_off.rst`). Its scripts and patches
(`eco/pair_off/`, `Makefile.eco`) and its sign-off configurations
(`signoff/*_pair_off.toml`, `designs/*_pair_off.json`) stay in the tree,
outside the build and CI, and run at commit d34dd6a, where one `make
signoff` from a clean clone of ca1a208 signed off both releases. Release
1.2 was first built from a clean clone of fbde65d; it differs from release
1.1 in the trunk's lane in the north strip, a delay buffer before the clock
buffer of any macro that the partition's ECO stage finds more than 50 ps
early, and more hold padding on the far-memory inputs in the top's ECO.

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
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks at both levels, the white-box test of the pairing switch and its wrong twin, and the width bench; the partition through placement with its floorplan, slack, SLVT, equivalence and early checks; and the top placed on the placed partition's views, with its early check. Each check that fails must be listed in `signoff/pending` |
| `make final` | The partition to GDS: synthesis, floorplan, placement, clock tree, routing, the ECO stage and the final stage |
| `make eco`, `make top-eco` | The ECO stage of each level on its routed database (`flow/eco.tcl`): output drivers in the partition; slew, hold and setup at the top, and last its hold buffers on the slowest paths moved to SLVT (`flow/dcc_top/faster_paths.tcl`); the AXI outputs aimed inside their budgets (`constraints/*_eco.sdc`) |
| `make top-final` | The top to GDS, on the routed partition's abstract and views |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off run of each level, and the project's own checks: scan shift and four-state reset simulations, flat timing and the flat clock report, cell shares, the IR drop sum and the floorplan checks |
| `make whitebox`, `make width-bench` | The white-box test of the pairing switch's landing (`make whitebox-wrong` must fail); the partition's write rate at 16 and 64 bytes |
| `make handoff` | After `make signoff`: the hand-off views in `build/handoff`, the block's GDS, abstract and slow, fast and typical timing views, the partition's abstract and timing views, both levels' netlists and parasitics, and the constraints by mode, standing alone |
| `make model` | The protocol models (needs the Debian package `rumur`; outside CI) |

`build/` holds every generated file. Make it a link to a folder outside the
checkout before the first build.
