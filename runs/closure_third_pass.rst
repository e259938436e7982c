Closure of the third pass
=========================

The second pass (``closure.rst``) left the top with 53,214 V6 spacing
markers, hold misses at FF on the AXI inputs into the partitions, 16 slew
pins, and the flat run with setup and hold misses at the boundary. This
record gives the runs that decided each class. Trials ran in scratch
checkouts of the flow with 7 threads, each judged by ``signoff run
signoff/dcc_top.toml --only slack,electrical`` (and ``frozen`` where the
ECO stage ran) and by the flat scripts on that run's parasitics. The flow
itself runs with 8 threads, so the final figures come from the whole runs
at the end of this record, not from the trials.

DRC in the channel grid
-----------------------

Cause. The top's channel grid joins its M2 rails to the M7 straps with one
``add_pdn_connect -layers {M2 M7}``. The generated via arrays put the V6
cuts of each stack 70 nm apart, which leaves 38 nm between cuts of 32 nm
where the deck asks 45 nm (V6.S.1-2-3). The partition grid's M6-to-M7
connection had a cut pitch of 0.078 um and showed none.

Fix. The same cut pitch on the channel grid's connection (e8a0577). The
routed top's via definitions then read::

    - via6_7_544_36_1_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 ...

where the second pass had ``CUTSPACING 34 34``.

The boundary between the levels
-------------------------------

Cause. The top's sign-off reads the partitions through their timing
views, and its port budgets count from the mean clock arrival at the
top's own flops. The flat run counts them from the mean over every flop,
which the partitions' flops set. The second pass aimed the top's flops
218 ps after their partition's clock pin, 43 ps under the partition's own
mean, because the view-based top then met setup. In the flat run those
flops came 42 ps early, so the far-memory outputs failed hold there, and
the view-based top still failed hold at FF on the AXI inputs. Two further
causes showed in the trials below: the top's flops hang on chains of
BUFx2 delay cells, which lose more delay from SS to FF than the
partitions' trees do, so a top matched at SS comes early at FF; and a hold
buffer on an AXI input costs about 29 ps at SS for 16 ps at FF, while the
control inputs (``axi*_arvalid``, ``axi*_bready``) have about 15 ps of
setup to spare.

==========================  =========================================  ============================
Trial                       Top, sign-off on the views                 Flat
==========================  =========================================  ============================
Layouts of 68400b8 (aim     hold -18.5 ps at FF (87), 16 slew pins     setup -8.3 ps (55), hold
218 ps, hold margin 15)                                                -24.6 ps (463)
Aim 260 ps, hold margin 5   setup +1.5 ps, hold -2.4 ps at FF (4,      setup +4.0 ps, hold +1.4 ps
                            ``axi*_bready``), 16 slew pins
Aim 245 ps, hold margin 5   setup -6.7 ps (8), hold -5.6 ps (16)       not run
Aim 260, then the           setup 0.0 ps, hold -4.3 ps at FF (2),      not run
partition's port drivers    shift hold -28.2 ps (``fm_rsp_valid``),
and the top's ECO (hold     no slew pin over
margin 5)
Same, with the partition's  setup -13.0 ps (8, ``axi*_arvalid``),      setup -10.9 ps (13), hold
AXI minimum at -10 ps, no   hold met, no slew pin over                 met
hold margin in the flow,
ECO hold margin 0
Same, ECO hold margin -5    setup -0.8 ps (1), hold met                not run
Same, ECO setup margin 3    setup, hold and slew met at every corner   setup -1.7 ps (2), hold met
(a64a5bd)                   and mode
Same, ECO setup margin 8    the same                                   setup -2.1 ps (2)
==========================  =========================================  ============================

Fix. The top's flops are aimed at the partition's extracted mean, 260 ps
after the partition pin at SS (aa9a147), and the flow repairs hold at the
top with no margin. The partition's AXI inputs get a minimum delay of
-10 ps (96d8d80), the top's measured early arrival at FF, so that the
partition pads its own short AXI input paths, where a buffer does not
delay the long ones. The ECO stage (below) then mends what is left,
leaving hold misses of under 5 ps in the flow's constraints alone, since
those read them up to 3 ps worse than sign-off's mode files do.

Slew at the partitions' AXI outputs
-----------------------------------

Cause. ``write_timing_model`` folds the wire inside the partition into the
output pin's capacitance. ``axi_rdata[244]`` was driven by an INVx4 at
y = 118 um inside the partition, 162 um from its pin, and its view gave
the pin 37.4 fF. At the top, the view's transition at that load read
333.7 ps against the 320 ps limit, on all eight copies and their port
buffers, while the partition alone saw none over 270 ps.

Fix. The partition's ECO stage puts a BUFx4 beside every output pin whose
driver stands more than 80 um away (8 ports on the layout of 68400b8, 7 on
the new one). The top then has no slew pin over its limit.

ECO stage
---------

``flow/eco.tcl`` runs after routing at both levels (``make eco`` and
``make top-eco``) and writes the database that the final stage reads. It
extracts the routed wires with the kit's rules, as sign-off does, and
keeps to the cells that the flow may use (the HB delay cells, which a first
run picked, cost 31 ps each at SS). In the partition it adds the output
drivers above and repairs slew. At the top it repairs slew, hold (margin
-5 ps) and setup (margin 3 ps), and a second session repairs hold in shift
mode, whose ``test_mode`` opens paths that the flow's constraints keep shut
(``fm_rsp_valid`` into station 7 missed hold there by 28 ps after a
timing-driven remap). Unchanged cells stay in place; new and resized
cells are legalized, the changed nets rerouted, and the fill put back.
Sign-off compares each level's result with its routed start under
``[frozen]`` (ports, logic, pins and outline), and passed it in the
trials.

Insertion delay, third attempt
------------------------------

The library's figures (``clock_budget.rst``) were taken on double-width
wire, but sign-off's extraction reads the trunk's 0.16 um M6 and M7 wires
at the minimum width's resistance (2,127 ohm on one 115 um stage, where
the layout tool's own extraction reads 857 ohm and twice the capacitance),
and the wide wire steps round the channel grid's via stacks under every
M7 strap, with two V6 cuts a step. Both extractions put the partition pins
within 4 ps of each other in the flat clock report, so the choice of
extraction does not move insertion. From sign-off's resistance and the
buffers' own delay, stages of about 230 um looked shorter in delay than
the 115 to 150 um ones built. The third attempt built the trunk of BUFx16f
SLVT at most 235 um apart:

==================================  ====================  ====================
Figure (flat clock report, SS)      BUFx12f, 150 um       BUFx16f, 235 um
==================================  ====================  ====================
Block pin to partition pins         343 to 351 ps         370 to 384 ps
Insertion                           621.6 ps              655.6 ps
Flat hold at FF                     +1.4 ps               -14.5 ps (51)
==================================  ====================  ====================

The longer stages were slower, so the trunk stays as it was. With the new
partition layout (its AXI minimum at -10 ps), the partition's tree takes
266 ps and insertion is 613.1 ps at SS in the trial of a64a5bd. After
three attempts (the designed tree of the second pass, the budgets derived
from the library, and this one) the target stays missed and is listed in
``signoff/pending``.

Whole runs
----------

``make signoff`` ran once from a clean clone of a64a5bd, with the pending
list of acc9d0f taken in before the top's run began (no input of the
layouts changed between the two; ``release.rst`` gives the run). The flow
with 8 threads gave the same layouts as the trials: the same ECO cell
counts (partition 42 added and 15 resized, with 7 output drivers; top 4
added and 9 resized, none in the shift session) and the same slack.

The partition's whole run ends::

    SIGNOFF PASS dcc_channel: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the top's::

    PASS  drc          3 of 3 items passed, 3769 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dcc_top: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ====================  ====================
Figure                             dcc_channel           dcc_top
=================================  ====================  ====================
Setup, worst of SS, TT and FF      +24.0 ps (SS)         +2.7 ps (SS)
Hold, worst of SS, TT and FF       +10.2 ps (FF)         +2.9 ps (FF)
Slew over the limit                none                  none
DRC markers                        none                  none (53,214 before)
Static IR drop, VDD and VSS        0.75% and 0.63%       1.13% and 1.01%
Placed cells                       67,122                48,887
Mutants caught, all and control    29 of 30, 18 of 20    29 of 30, 20 of 20
ECO compared with its start        ``frozen`` passes     ``frozen`` passes
=================================  ====================  ====================

The project's own checks in the same run::

    flat setup func slow: WNS -1.7 ps, TNS -2.6 ps, endpoints failing 2
    flat hold func fast: WNS 9.7 ps, TNS 0.0 ps, endpoints failing 0
    flat setup shift slow: WNS 9.9 ps, TNS 0.0 ps, endpoints failing 0
    flat clock func slow: insertion 613.1 ps (at most 595), skew 71.6 ps (at most 100), earliest sink 541.6 ps
    flat clock func slow: top flops 573.3 to 613.1 ps, spread 39.8 ps, mean -1.1 ps against the partitions' sinks
    cell shares flat (8 x dcc_channel and dcc_top): 585863 cells, 101499.3 um2; hold buffers 21539 cells, 1797.4 um2, 1.77% of cell area (under 10%); SLVT 67999 cells, 11.61% (at most 28%)
    ir drop VDD: partition 0.750% + top 1.127% = 1.877% (at most 3%)

=============================  ====================  ====================
Flat figure                    Second pass           This pass
=============================  ====================  ====================
Setup at SS                    -8.3 ps (55)          -1.7 ps (2)
Hold at FF                     -24.6 ps (463)        +9.7 ps
Insertion at SS                629.6 ps              613.1 ps
Skew at SS and FF              81.3 and 73.6 ps      71.6 and 58.3 ps
Top's flops against the mean   41.9 ps early         1.1 ps early
Hold buffers, flat             1.93%                 1.77%
SLVT cells, flat               11.16%                11.61%
=============================  ====================  ====================

Both levels are signed off by the command. The block is not, because two
of the project's own checks still fail: flat setup at SS misses by 1.7 ps
at ``axi_rdata[80]`` out of ``u_ch6`` and by 1.0 ps out of ``u_ch7``,
paths inside the partition that flat timing reads a few ps slower than the
partition alone, and the insertion delay stays 18 ps over its target after
three attempts. The top's own hold buffers are 11.3% of the top's cell
area, which the target does not judge (it takes the flat share, 1.77%).
The pictures in ``runs/`` (``dcc_top_route.png``, ``dcc_top_small.png``,
``dcc_channel_route.png`` and ``dcc_top_density.png``) were drawn from
this run's final DEFs by ``flow/dcc_top/picture.tcl``,
``scripts/picture.tcl`` and ``scripts/congestion_map.py``. They have since been drawn again from
release 1.2 (``trunk_lane.rst``).
