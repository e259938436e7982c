# Modbury-DCC

Modbury-DCC is a compressed DRAM-cache engine for eight HBM3 channels of an
inference accelerator, in ASAP7 at 1.06 GHz (943 ps). Each channel has a
hardened partition, `dcc_channel`, that serves the channel's AXI4 port from
the NoC out of 72-byte HBM blocks, each holding one 64-byte line or two
neighbouring lines compressed by base-delta or pattern coding. The top level,
`dcc_top`, places the partition eight times, carries their misses and
writebacks to one 512-bit far-memory port, and hosts the configuration ring.

![The routed block: eight partitions with the chains through them, the stations in the channels between them, the keep-out gap, and the clock trunk along the north channel with its drops into each channel](runs/dcc_top_small.png)

Release 1.5 is release 1.4's RTL, with the pairing switch (CTRL bit 2,
`pair_off`) and the repairs of the sweep on a running channel, the write
rate and STATUS during a core reset, laid out again: each SRAM clock
buffer is fed through a buffer of its own beside the tree, the partition
is 1,060 rows tall for 54% utilization, and the block's clock trunk climbs
the west channel in one stage. Insertion from the block clock pin is now
591.7 ps at SS against 595 ps, and the partition is 54.0% full at its
floorplan. One `make signoff` from a clean clone of commit f162b41 builds
both levels and ends SIGNOFF PASS at both (partition setup +25.4 ps at SS
and hold +10.0 ps at FF, top +18.9 ps and +2.0 ps), and every one of the
project's own checks passes, so the block is signed off at its targets;
`signoff/pending` is empty. Figures that rest on the macros'
typical-only views are estimates.

**RTL freeze:** the RTL was frozen at commit 5dbdb73. These changes followed
with their reasons: the chains through the partitions with a skid register
in every eastbound station (2ae9880, 3ec6383; the top's congestion and a
ready that crossed two partitions in a cycle), a well-defined read of the
AXI interface's response slots (503341c; the equivalence job's don't-care
on unknown values), the pairing switch folded in from its ECO (06f380c),
and the repairs of release 1.4 (085b718, e3f475c).

## Targets

All figures come from the `make signoff` of the clean clone of f162b41:
the whole sign-off run of each level, and the flat figures from
`scripts/flat_timing.tcl` and `scripts/flat_clock.tcl` on both levels'
netlists and parasitics from those runs (`runs/release.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, flat, SS | met | +17.2 ps (func), +150.4 ps (shift) | `scripts/flat_timing.tcl` |
| Hold, flat, FF | met | +1.7 ps (func), +1.7 ps (shift) | `scripts/flat_timing.tcl` |
| Setup and hold of each level | met | partition +25.4 ps setup (SS) and +10.0 ps hold (FF); top +18.9 ps and +2.0 ps; every mode and corner | sign-off, `slack` |
| Skew across core flops and SRAM clock pins | at most 100 ps | 64.1 ps (SS), 48.5 ps (FF) | `scripts/flat_clock.tcl` |
| Insertion delay from the block clock pin | at most 595 ps | 591.7 ps (SS), 427.0 ps (FF) | `scripts/flat_clock.tcl` |
| Hold buffers | under 10% of cell area | 1.68% flat (partition 1.45%, top 5.13%) | `scripts/cell_shares.py` |
| SLVT cells | at most 28% | 12.18% flat (partition 11.88%, top 16.02%) | `scripts/cell_shares.py` |
| Partition utilization | 54% | 54.0% as the floorplan is sized (the check allows 53 to 55%); 60.0% routed | `scripts/cell_shares.py` |
| Top channels | at most 12 um, the gap aside | 11.952 um, gap 60.336 um | `make check-top-floorplan` |
| Static IR drop | at most 3% per rail | VDD 1.60% and VSS 1.57% summed (partition 0.43% and 0.44%, top 1.17% and 1.13%) | sign-off, `ir` at each level; `scripts/ir_drop_sum.py` |
| Hit throughput | at least 480 blocks / 1,000 cycles | 480.9 (partition), 481.9 (top, least channel) | sign-off bench, `+test=workload` |
| Write throughput, switch off | at least 240 lines / 1,000 cycles | 422.5 (partition), 413.2 (top, least channel); to empty blocks with a controller that answers at once 500.0 at both levels | sign-off bench, `+test=workload`, `+test=write_rate` |
| Write throughput, switch on | about 125 lines / 1,000 cycles with every channel writing pairs (`doc/interface.rst`) | paired 290 (partition), 146.8 (top, least channel); one pair in turn 25 and 21.4 | sign-off bench, `+test=workload` (`doc/testplan.rst`) |
| Hit latency | at most 8 cycles | 6 (partition), 6 (top, most, on every channel) | sign-off bench, `+test=latency` |

| Size | Plan | Measured |
|---|---|---|
| Partition cells at synthesis | about 55,000 (the first synthesis sets the plan; the requirements estimate 24,000) | 55,290 in sign-off's `size` check, of them about 17,500 registers |
| Partition cells routed | about 68,000 | 68,690 (11,917 um2) |
| Top's own cells at synthesis | 12,000 | 16,570 |
| Block cells, flat | about 204,000 (requirements) | 593,553 |
| Partition outline | 94.6 um wide, 54% full at the floorplan | 94.608 x 286.2 um (27,077 um2) |
| Block outline | at most 285,000 um2 | 912.8 x 310.0 um (282,937 um2, 2.9:1) |

The partition holds 2.3 times the requirements' cell estimate, mostly in
the staging and victim address tables and the wide port and queue
registers; the plan takes the synthesized size, and the outline is sized
from it. The trunk reaches the partitions' clock pins 318.1 to 323.3 ps
after the block pin (budget 310 ps), and the partition's tree takes 268.3
ps to its latest flop (budget 245 ps), so insertion is 591.7 ps at SS, set
by the latest partition flop. The SRAM clock pins lead the registers that
feed them by 17 to 41 ps at SS, and each partition's sinks spread over
58.0 ps. The far-memory ports have the narrowest margins: the top's hold
on `fm_rsp_data` is +2.0 ps at FF, and flat hold on `fm_req_data[75]` is
+1.7 ps at FF.

Both benches pass, coverage is 100% of lines and branches at both levels,
and the mutants checks pass (partition 30 of 30 and 20 of 20, top 29 of 30
and 20 of 20; `runs/mutants.rst`). The width bench places 250.0 lines per
1,000 cycles at 16 bytes and 500.0 at 64. The scan shift simulation
flushes all nine chains
of both final netlists (21,449 bits at the partition, 181,661 at the top),
the four-state simulation finds no control output unknown after reset at
either level, and both floorplan checks pass.

## Release 1.5

Release 1.5 is this tree. Its RTL is release 1.4's, and its testbench
release 1.4's with five more tests (`doc/testplan.rst`). It
differs from release 1.4 in the layout (`runs/clock_and_outline.rst`):

- Each SRAM clock buffer in the partition is fed by a buffer beside the
  driver of the tree net that it hangs on, so the long wire to the macro
  no longer slows the flops behind that net.
- The partition is 1,060 rows (286.2 um) tall, for 54% utilization at the
  floorplan, and the block grows with it.
- The trunk's climb of the west channel stays one stage up to 160 um.
- The top's ECO stage repairs setup in `shift` too, pads the far-memory
  inputs' hold in both modes, and aims its far-memory outputs 20 ps inside
  their budget; both top repairs ease those outputs' hold by 40 ps, which
  sign-off shows they do not need; the floorplan takes the edge rails' via stacks away from the
  block's pins, and the partition's abstract keeps a strip of blockage
  between its neighbouring M6 pin windows.

One `make signoff` from a clean clone of f162b41 built both levels and
signed them off, and `make handoff` followed in the same clone. The
benches then gained five tests, and one more `make signoff` and `make
handoff` from a clean clone of 3b747b5 signed off both levels again with
the same final layouts (`runs/release.rst`); the later commits change
records and documents only. Earlier release builds of this change stopped on a parasitics fault
(8066470) and on one LVS short at a partition edge (5d299dc), both mended.

Open: the narrow far-memory margins above, which rest on padding figures
read from sign-off runs. The top's alternating switch-on figure is 21.4
lines per 1,000 cycles (no bound applies). `signoff run --release` passed
at both levels on the f162b41 build, before the new tests, and was not
run on the 3b747b5 build (`runs/release.rst`). The top's one mutant
survivor writes a field bit that nothing reads, and the top's test of
STATUS after a ring reset cannot show a miss of its 16-ring-cycle bound,
which only the partition's test holds (`doc/testplan.rst`).

## Earlier releases

Release 1.4 built the same RTL in release 1.3's partition outline and
clock structure from a clean clone of b37089d. Both levels signed off, but
insertion was 598.8 ps at SS and the partition 55.1% full, so it was not
signed off as a block. Release 1.3 added the pairing switch to release 1.2
by a functional ECO on release 1.2's databases (`runs/eco_pair_off.rst`).
Its scripts and patches (`eco/pair_off/`, `Makefile.eco`) and its sign-off
configurations (`signoff/*_pair_off.toml`, `designs/*_pair_off.json`) stay
in the tree, outside the build and CI, and run at commit d34dd6a, where
one `make signoff` from a clean clone of ca1a208 signed off both releases.
Release 1.2 was first built from a clean clone of fbde65d; it differs from
release 1.1 in the trunk's lane in the north strip, a delay buffer before
the clock buffer of any macro that the partition's ECO stage finds more
than 50 ps early, and more hold padding on the far-memory inputs in the
top's ECO.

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
