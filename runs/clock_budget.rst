Clock insertion budgets from the library
========================================

The flat clock report of the first full pass gave 691.4 ps from the block
clock pin at SS against a target of 595 ps: 369 to 386 ps in the top's trunk
and 304 ps from a partition pin to its sinks, through eight to ten levels.
Before the trees are rebuilt, the delay of every level was measured at SS
(0.63 V, 100 C) on small test circuits timed with the kit's Liberty tables,
and the budgets below are built from those figures.

How it was measured
-------------------

``scripts/clock_wire_delay.tcl`` writes a test netlist and its parasitics
under ``build/clock_budget/`` and times them in one session of the timer,
the same one that runs the flat checks (``CHECK_SESSION`` in the tools'
make include)::

    env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 CLOCK_WIRE_DIR=build/clock_budget/measured \
        CLOCK_WIRE_CORNER=SS $CHECK_SESSION scripts/clock_wire_delay.tcl

and again with ``CLOCK_WIRE_CORNER=TT``. Every net is annotated as an RC
ladder of 2 um pieces. The circuits are:

* repeated wires: six equal stages of buffer and wire behind an entry buffer
  driven by the chip's BUFx4 (the SDC's driving cell), for BUFx12f, BUFx16f
  and BUFx24 in SLVT and LVT, spacings of 50 to 250 um, once bare and once
  with a tap buffer on every wire end;
* clusters: one clock gate or buffer in the middle of a 15 x 15 um square
  driving 8 to 160 DFFHQNx1 clock pins (0.45 fF at SS) along a spine and
  fingers of local wire, with a 40 ps input slew;
* branch levels: a buffer driving one, two or four equal branches of 10 to
  120 um, each ending in the next level's buffer, timed on the middle of
  three levels so that its input slew is real.

Wire resistance and capacitance
-------------------------------

The flow's ``setRC.tcl`` has per-layer estimates for minimum-width wire only
(M6 11.9 ohm/um and 0.176 fF/um, M7 12.5 ohm/um and 0.147 fF/um), and the
extraction rules (``rcx_patterns.rules``) hold a single width per layer. The
double-width figures were therefore taken by extracting a 100 um M6 wire and
25 um M5 and M7 wires, drawn in a DEF with a double-width, double-spacing
rule and a minimum-width neighbour at double spacing on each side, with the
platform's extraction rules (the source that sign-off extracts with), by
``extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules`` and
``write_spef`` in a router session. That DEF was written by hand for this
measurement and is not kept. The extractor halves the resistance for double
width and keeps the coupling of the wider spacing:

======== ============== ================ ===============================
Layer    Resistance     Capacitance      Note
======== ============== ================ ===============================
M5 x2    9.52 ohm/um    0.171 fF/um      partition's vertical runs
M6 x2    5.95 ohm/um    0.170 fF/um      0.107 fF/um with no neighbours
M7 x2    6.28 ohm/um    0.171 fF/um      0.096 fF/um with no neighbours
local    51.4 ohm/um    0.145 fF/um      the flow's clock estimate
======== ============== ================ ===============================

Repeated trunk wire
-------------------

The best spacing is the one with the least delay per 100 um whose far-end
slew stays within 60 ps at SS. Beyond about 175 um the delay per micron
hardly falls while the slew passes the limit.

======================= ====== ========= ============ =============
Buffer                  Layer  Spacing   ps / 100 um  Far slew (ps)
======================= ====== ========= ============ =============
BUFx12f SLVT            M6 x2  150 um    25.1         48.8
BUFx12f SLVT            M7 x2  150 um    25.5         50.3
BUFx16f SLVT            M6 x2  175 um    25.0         56.3
BUFx16f SLVT            M6 x2  150 um    25.8         45.5
BUFx24 SLVT             M6 x2  175 um    27.1         54.6
BUFx16f SLVT            M5 x2  125 um    31.1         47.1
BUFx12f LVT             M6 x2  150 um    29.9         51.9
BUFx16f LVT             M6 x2  175 um    29.3         58.8
======================= ====== ========= ============ =============

BUFx12f SLVT every 150 um on double-width M6 (and M7 in the west channel)
is chosen: it is as fast as BUFx16f at 175 um and keeps 11 ps of slew margin.
LVT costs about 5 ps per 100 um more. The three sizes have the same input
capacitance (2.34 fF), so BUFx24 only adds its own delay. A tap buffer on
every wire end raises BUFx12f at 150 um to 27.4 ps per 100 um and 56.7 ps.
The entry stage (the chip's driver, the entry buffer and the first 150 um)
takes 38.9 ps against 37.6 ps for a plain stage.

Clock gates and leaf buffers
----------------------------

Largest cluster within 60 ps of clock slew on a 15 x 15 um square, with the
delay from the gate's clock pin to the farthest flop. Every ICG size exists in
all four Vt flavours.

======================= ============ ============ ============ ============
Driver                  Flops at SS  Delay at SS  Flops at TT  Delay at TT
======================= ============ ============ ============ ============
ICGx1 RVT (the wrapper) none of 8    n/a          8            40.6 ps
ICGx4 RVT               16           55.8 ps      32           51.7 ps
ICGx5 RVT               24           60.8 ps      40           53.8 ps
ICGx6p67DC RVT          32           50.1 ps      56           44.8 ps
ICGx8DC RVT             40           50.8 ps      64           45.5 ps
ICGx4 SLVT              24           39.2 ps      40           37.9 ps
ICGx8DC SLVT            64           40.8 ps      96           38.0 ps
BUFx8 SLVT              56           49.0 ps      80           44.4 ps
BUFx12f SLVT            80           40.5 ps      112          37.5 ps
BUFx16f SLVT            112          46.0 ps      128          39.7 ps
======================= ============ ============ ============ ============

ICGx8DC SLVT with at most 48 flops is chosen (46.8 ps slew and 34.9 ps at
SS, 34.2 ps slew at TT), which leaves margin for a less even cluster. The
square is pessimistic: at the partition's flop density (about 0.6 flops per
um2) 48 flops fill about 9 x 9 um. About 300 gates per partition are far
below the SLVT share. Flops behind no gate use BUFx12f SLVT leaves of at most
64 flops.

Branch levels
-------------

Level delay at SS (input of one level to input of the next):

===================== ====== ======== ======= ======= ======= =======
Buffer                Layer  Branches 20 um   40 um   60 um   80 um
===================== ====== ======== ======= ======= ======= =======
BUFx16f SLVT          M6 x2  1        18.3    20.7    23.6    26.6
BUFx16f SLVT          M6 x2  2        21.0    25.0    29.0    33.3
BUFx16f SLVT          M6 x2  4        26.3    32.8    39.2    45.5
BUFx16f SLVT          M5 x2  2        21.3    25.7    30.4    35.5
BUFx24 SLVT           M5 x2  2        25.0    28.8    33.1    38.0
BUFx24 SLVT           M6 x2  4        28.8    34.4    40.2    45.8
===================== ====== ======== ======= ======= ======= =======

A two-way split on the trunk costs about 7 ps over a plain stage of the same
length (BUFx16f SLVT, 80 um branches: 33.3 against 26.6 ps).

Derivation
----------

The trunk runs about 1,000 um of wire from the block pin to every partition
pin. At 25.1 ps per 100 um that is 251 ps, of which the entry stage adds
1.3 ps. The balanced tree splits three times on every path (7 ps each), and
at most four of a path's stages carry a station's flop tap (3.5 ps each):

=================================================== ======= =======
Trunk level (block pin to partition pin)            Floor   Budget
=================================================== ======= =======
Entry buffer and first 150 um (BUFx12f SLVT)        39 ps
Repeated run, about 850 um (BUFx12f SLVT, 150 um)   213 ps
Three two-way splits (BUFx16f SLVT)                 21 ps
Station flop taps, at most four on a path           14 ps
Trunk                                               287 ps  310 ps
=================================================== ======= =======

In the partition, the clock pin's buffer starts a 140 um run on M5 x2 to the
middle, and a balanced tree of four levels reaches 64 blocks of about
24 x 18 um, each with about four clock gates:

=================================================== ======= =======
Partition level (partition pin to flop)             Floor   Budget
=================================================== ======= =======
Pin buffer and run to the middle (2 x 70 um M5)     54 ps
Level 1: BUFx24 SLVT, 2 branches of 70 um M5        36 ps
Level 2: BUFx16f SLVT, 2 branches of 35 um M5       25 ps
Level 3: BUFx16f SLVT, 4 branches of 41 um M6       33 ps
Level 4: BUFx16f SLVT, 4 branches of 21 um to ICGs  30 ps
ICGx8DC SLVT to at most 48 flops                    35 ps
Partition tree                                      213 ps  245 ps
=================================================== ======= =======

The floors add up to 500 ps and the budgets to 555 ps, 20 ps under the
575 ps aim and 40 ps under the target. The budget above each floor is kept
for detours, vias and uneven clusters, none of which the test circuits see.

Skew follows from the same figures. The eight partition pins should lie
within 15 ps of each other, since their paths have equal length and at most
two taps of difference (7 ps). Inside a partition the clusters of 24 to 48
flops differ by about 8 ps, a cluster's near and far flops by about 3 ps and
the tree's branches by about 5 ps, so the flops spread about 20 ps. The SRAM
clock pins, 30 to 40 ps ahead of their feeding flops, widen the partition's
window to about 55 ps (limit 60), and the block's to about 70 ps (limit 100)
with the top's flops matched into it.

What was not checked
--------------------

The figures are the library's tables on ideal geometry, not a placed tree.
No wire above or below the trunk, no crosstalk, no via resistance and no
OCV derate was modelled. The 1,000 um path length is the plan's figure, not
a routed one. The SRAM clock pins' loads and the top's station trees are
not in the test circuits. The timer's default delay calculation was used;
sign-off's extraction of a whole routed tree was not run. The TT run was
read only for the clusters' slew, which sign-off judges at typical.

Third attempt
-------------

Sign-off's extraction reads the trunk's 0.16 um wires at the minimum
width's resistance, about 11.8 ohm/um on a straight run and 20 ohm/um
where the wire steps round the channel grid's via stacks, against the
5.95 ohm/um of the double-width table above. On that resistance, stages of
about 230 um looked faster than the 115 to 150 um ones built, so the third
attempt built the trunk of BUFx16f SLVT at most 235 um apart. The flat
clock report put the partition pins at 370 to 384 ps at SS, 27 to 33 ps
later than with BUFx12f every 150 um, and the trunk went back
(``closure_third_pass.rst``). The budgets above stay missed by 29 to 36
ps in the trunk and 21 ps in the partition's tree (the trial of a64a5bd).
