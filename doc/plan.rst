Modbury-DCC plan
================

Modbury-DCC is the compressed DRAM-cache engine for eight HBM3 channels of an
inference accelerator. Each channel has its own hardened partition,
``dcc_channel``, placed eight times as ``u_ch0`` to ``u_ch7`` from west to
east. The top level, ``dcc_top``, carries every partition's misses and
writebacks to one far-memory port on the east edge, returns fills and write
acknowledgements, and hosts the configuration ring. The kit is ASAP7, the
core clock ``core_clk`` runs at 943 ps (1.06 GHz), and timing is closed at SS
(0.63 V, 100 C) with hold also at FF.

The ports, the block format, the registers and the outcome of every request
are specified in ``doc/interface.rst``. This document gives the structure
that meets them, with the floorplan, clocks, power and budgets.

Channel partition
-----------------

A 72-byte DRAM block holds 8 bytes of metadata and either one 64-byte line
or two neighbouring lines packed into 32 bytes each. The partition sits
between the channel's AXI4 port from the NoC and the 288-bit block link to
the HBM3 controller.

===================================================  ====================  ===============
Unit                                                 Module                Planned cells
===================================================  ====================  ===============
AXI4 subordinate, request queues, response order     ``dcc_axi_if``        3,000
Read tracker (32 block reads, 16 misses)             ``dcc_read_track``    4,000
Block parser with two-slot tag compare               ``dcc_block_parser``  1,500
Decompressor, one line a cycle                       ``dcc_decompress``    5,000
Compressor, ``COMPRESS_BYTES`` a cycle               ``dcc_compress``      4,500
Block writer and HBM link                            ``dcc_hbm_if``        2,000
Staging buffer and its 64-entry address table        ``dcc_staging``       4,500
Victim-pair buffer and its address table             ``dcc_victim``        1,500
Hazard control (locked blocks)                       ``dcc_hazard``        2,000
Memory link to the top                               ``dcc_mem_if``        800
Ring node, settings and status, synchronizers        ``dcc_ring_node``     700
===================================================  ====================  ===============

The units sum to about 29,500 cells. A buffer at each of the partition's
1,900 ports and about 1,100 hold buffers on the SRAM inputs bring the
placed count to about 32,000, above the requirements' estimate of 24,000.
The first synthesis sets the figure, and ``runs/synthesis.rst`` records it.
It gives 54,300 cells, mostly in the staging and victim address tables and
the wide port and queue registers, so the partition's planned size is the
synthesized one: about 55,000 cells at synthesis (55,290 in sign-off's size
check of release 1.4, with the 575 chain feedthrough buffers), of them
about 17,500 registers, and about 69,500 once placed, with its tree,
repairs and port buffers. The outline below is sized
from it. ``COMPRESS_BYTES`` stays at 32: at 16 the compressor
is about 1,200 cells smaller, which leaves the partition far above 24,000,
while the write rate would fall to at most 250 lines per 1,000 cycles
against the 240 required.

Memories
~~~~~~~~

===========================================  ====================  ========================  =====
Use                                          Wrapper               Macro                     Count
===========================================  ====================  ========================  =====
Staging, 64 lines (beat 0 in one macro,      ``dcc_sram_64x256``   ``fakeram7_64x256``,      2
beat 1 in the other)                                               single port
Victim-pair buffer, 32 lines as 64           ``dcc_rf_128x64``     ``fakeregfile_128x64``,   4
entries of 256 bits                                                one read, one write port
===========================================  ====================  ========================  =====

The victim buffer tracks 32 lines, half of what its four macros hold,
because its address table and search are paid for in cells and the
partition is already above its planned size. A placement waits until two
entries are free, whatever it evicts.

Both macros have typical-only Liberty, so every timing and power figure that
rests on them is an estimate, and sign-off derates them by 10%. Their pins
are all on the left edge on M4, and they block M1 to M4.

Read hit
~~~~~~~~

The HBM controller returns blocks in request order. With 32 block reads in
flight the partition keeps one block every two cycles for a round trip of up
to 58 cycles (32 reads at two cycles each, less six cycles inside the
partition). Latency is counted from beat 0 at the ``hbm_rx_`` pins to the
first R beat at the ``axi_`` pins, and the limit is 8 cycles.

=====  ============================================================================
Cycle  Work
=====  ============================================================================
0      Beat 0 captured in the HBM port register
1      Beat 1 captured; metadata decoded and both slots compared with the tag
2      Hit or miss resolved; slot payload selected; encoding decoded, deltas
       sign-extended
3      Base plus delta for every word (eight 64-bit or sixteen 32-bit adders)
4      Line unpacked into two 256-bit beats; R queue written
5      R output register drives ``axi_rdata``
=====  ============================================================================

Two cycles remain for the wire from the south edge to the north edge or one
more stage. Reads served from staging or the victim buffer pass through the
same in-order response pipeline, with the SRAM read aligned to its stages,
so that responses with one ID stay in order.

Writes and placement
~~~~~~~~~~~~~~~~~~~~

A write is staged, acknowledged, and then placed in its block by
read-modify-write. The compressor examines ``COMPRESS_BYTES`` bytes a cycle
(32 at first, 16 to 64 allowed) and packs one line every 64 /
``COMPRESS_BYTES`` cycles, so the write rate is 500 lines per 1,000 cycles at
32 bytes. The staging feed reads the next line's lower half a cycle before
the compressor takes the current line and its upper half a cycle later, the
compressor starts on the lower half alone, and a hazard write group may
search while the last one decides, so no stage holds placement below the
compressor's rate. Each placement takes one block read and one block write,
two link cycles each way, so at 64 bytes the link sets the rate at one line
every two cycles, and writes and hits share the incoming link: the bench
measures them in separate phases. With the controller model's 10 to 48
cycles, the 24 block locks hold placement to about 430 lines per 1,000
cycles.

Protocol models
~~~~~~~~~~~~~~~

The ordering rules of the read tracker and hazard control were model-checked
before their RTL was written. ``doc/models.rst`` gives the two Murphi models,
what they check and leave out, and what they found. ``make model`` runs them.

Top level
---------

The top holds two transport chains of 256 data bits and its own ring node.

=================================================  =====================  ===============
Unit                                               Module                 Planned cells
=================================================  =====================  ===============
Eastbound stations (misses and writebacks), 8      ``dcc_req_station``    5,200
Westbound stations (fills, acknowledgements), 8    ``dcc_rsp_station``    3,200
East gearbox and far-memory port                   ``dcc_fm_port``        2,000
Top ring node                                      ``dcc_ring_node``      700
Clock trunk and hold buffers                                              900
Port buffers, one at each of about 11,600 ports                           11,600
=================================================  =====================  ===============

Eastbound station p merges its partition's packets into the chain. It takes
one local packet for every p packets forwarded from upstream, so each
partition gets an eighth of the chain under saturation, and a writeback's
two beats are never split. The east gearbox joins a writeback into one
512-bit ``fm_req_`` beat and puts the channel into ``fm_req_id[6:4]``. Fills
and acknowledgements come back on ``fm_rsp_`` in any order. A fill is split
into two chain beats, and each westbound station marks the beats of its own
channel for its partition. The westbound chain has no back-pressure, so it
has no ready.

The eastbound chain is 309 wires (ready included) and the westbound one 267.
The 256-bit chains limit the far-memory port to one line every two cycles
in each direction (34 GB/s).

Both chains cross the partitions. Station k stands in the channel east of
partition k, and each hop runs from a station's register across one
partition on its feedthrough ports to the next station: eastbound from
``chain_e_out_*`` of partition k through station k into ``chain_e_in_*`` of
partition k+1, westbound from ``chain_w_out_*`` of partition k+1 through
station k into ``chain_w_in_*`` of partition k. Every station registers its
chain outputs and drives the ready that it sends upstream from its own
registers, so no hop, data or ready, crosses more than one partition in a
cycle. A partition takes its own channel's fills from ``chain_w_in_*``,
marked by ``chain_w_in_local``, and sends its misses and writebacks to
station k on ``mem_req_*`` from its east edge.

Floorplan
---------

Partition
~~~~~~~~~

At the requirements' 24,000 cells of 0.18 um2 (4,320 um2) and 54%
utilization, with 4,236 um2 of macros, the partition core would be about
15,800 um2, or 72 x 220 um. The synthesized partition is larger (see
``runs/synthesis.rst``): 13,040 um2 with its macros, and about 1,250 um2 more
once every flop is a scan flop, so 54% utilization needs about 26,500 um2.

The partition's width w is chosen so that the block stays near 3:1. The
block is 8w + 156 um wide (eight partitions, eight 12 um channels less one,
and the 60 um gap) and h + 24 um tall, so 8w + 156 = 3(h + 24), and w h =
26,500 um2 gives w = 94.6 um and h = 280 um. The width is 94.608 um, 657
tracks of 0.144 um (the common pitch of M3 and M5, so that the top's pins
stay on the partition's tracks). The height is set by utilization: the
netlist takes 14,621 um2 at the floorplan in cells with their scan flops,
taps and macros, so 54% needs 27,076 um2, and the outline is 1,060 rows of
0.27 um, 286.2 um tall (27,077 um2, 54.0%). Utilization is counted on
that netlist, as the floorplan is sized; the clock tree, the repairs and
the hold buffers add about 1,600 um2 by the end of routing.

Data flows from south to north for reads and from north to south for
writes. The two staging macros are stacked at the north-west corner (33.25
x 93.6 um) with their pins facing east, and the four victim macros at the
south-east corner (8.36 x 134.4 um) with their pins facing west, both flush
with the partition edge. The parser, victim control and block writer sit
near the south edge, the AXI interface near the north edge, and the
compressor and decompressor between them. Room is left beside every
macro's pins for hold buffers. The partition routes up to M6. With both
stacks on the north edge, the 53 um between them could not carry the 2,677
nets that cross from the AXI interface to the rest (global route at 157%),
so the victims stay in the south-east. The staging stack still blocks M3
over the west third of the partition's width at its south edge, which
nearly 2,900 nets cross, so the global router keeps 10% of M3 and M5
in reserve, against the platform's 25% (``flow/dcc_channel/route_layers.tcl``).

The macros block M1 to M4 only, so the chain and memory-link pins stand on
M6, which crosses them, over the whole height of the west and east edges.
Pin sites are every third M6 track (0.192 um), kept 0.1 um from the M6
supply straps, from 19.5 um to the top: 1,163 sites. The bits take 318
slots, spread evenly, and a slot holds the bit's eastbound, westbound and
memory request pins on three sites, at the same heights on both edges, so
every bit crosses the partition and its channel in a straight line (954
sites on the east edge). The lowest 19.5 um stay free because the
keep-out rises 30 um from the block's south edge, 18.1 um above the
partitions' bottom, and the chain crosses the gap above it. The top's M4
and M6 tracks are offset to continue the partitions' own, since the
partitions stand 11.88 um up, no whole number of either pitch.

==============================================  ======  =====
Pins                                            Edge    Count
==============================================  ======  =====
``axi_*``, ``ring_*``, resets, test ports       North   750
``core_clk``, ``ring_clk`` (middle of the       North   2
open stretch)
``hbm_*``                                       South   632
``chain_e_out_*``, ``chain_w_in_*``,            East    882
``mem_req_*``
``chain_e_in_*``, ``chain_w_out_*``             West    575
==============================================  ======  =====

Block
~~~~~

=======================================================  ================
Region                                                   Width or height
=======================================================  ================
West channel (clock entry, ring ports, ring return)      12 um
Partitions 0 to 7                                        8 x 94.6 um
Vertical channels between partitions (stations 0 to 4    6 x 12 um
and 6, clock taps)
Keep-out gap between partitions 5 and 6 (station 5       60 um
above the keep-out)
East channel (station 7, gearbox, far-memory port)       12 um
North channel (clock trunk, AXI feed-through, port       12 um
buffers)
South channel (HBM feed-through, port buffers)           12 um
=======================================================  ================

With channels of 11.952 um (83 tracks) and a gap of 60.336 um, the block is
8 x 94.608 + 8 x 11.952 + 60.336 = 912.8 um wide and 286.2 + 2 x 11.88 =
310.0 um tall (282,937 um2), a ratio of 2.9. The gap is a channel and 84 times 0.576 um
(the common pitch of M3, M5 and M7) wide, so that the partitions east of
it stand at the same offset to the top's M7 tracks as the others. With a
gap of 59.904 um they stood 16 nm off, and the router found no access to
their west pins. Each partition's AXI pins lie under the block's own AXI
pins and its HBM pins over the block's HBM pins, so every crossing of a
channel is a straight vertical wire.

The north and south channels are placement-blocked between the first and
last partition, except for a strip of port buffers along the block edge, and
carry only the straight AXI and HBM links and the clock trunk. Both stations
of channel k stand in that channel, held there by their connections alone:
they join only partition k's east pins and partition k+1's west pins.
Station 5 stands in the gap, and station 7 beside the gearbox in the east
channel.

The worst cut of a vertical channel is a vertical line through its
station: all 882 wires of partition k's east edge meet the station there
and 575 leave it for partition k+1, each on its slot's height, against
about 12,000 horizontal tracks (M2, M4, M6) over the 260 um of slots. A
horizontal cut of the channel crosses only the station's enables, its
clock tap and the power rails, a few tens of wires against 770 vertical
tracks (M3, M5, M7) in 12 um. The east channel holds station 7, the gearbox
and the 1,086 far-memory pins. Its pins stand at the heights of partition
7's slots (both halves of a line's bit and both directions in one slot, on
three M6 tracks and one M4 track), so its worst cut, a vertical line
between the gearbox and the block edge, is 1,086 horizontal wires, again
along their own slots. Its cells, about 1,000 um2, fill about a third of
the channel.

The 40 x 30 um keep-out on the south edge, between partitions 5 and 6,
blocks placement and routing on every layer that the block uses. The
chain crosses the gap above it in straight lines. The top cannot route east
over a partition (M6 is the partition's, and M7 runs north to south), which
is why the chain crosses the partitions on their own feedthroughs. The top
routes up to M7.

Clock plan
----------

The core clock enters at the middle of the west edge, rises in the west
channel to the north channel, and runs east as a balanced binary tree whose
four last nodes drive the partitions' clock pins in pairs. The trunk uses
SLVT buffers on double-width, double-spaced wire, horizontal runs on M6 and
vertical ones on M7. It never enters the south channel, so it does not meet
the keep-out. Each station's channel takes a flop tap from the node over its
pair of partitions, by a run along the north channel and down the channel
to the middle of the chain slots, and the east channel takes a second one
over the gearbox. The farthest partition pin is about 1,000 um of wire from
the block pin whatever the trunk's topology.

The insertion budgets are derived level by level from the kit's SS tables
(0.63 V, 100 C) on double-width, double-spaced wire, with a clock slew of at
most 60 ps at every level at SS. The trunk repeats BUFx12f SLVT every 150 um
on M6 and M7 (25.1 ps per 100 um), but the climb of the west channel is one
stage up to 160 um (about 56 ps of slew), and every cluster is driven by an
ICGx8DC SLVT clock gate of at most 48 flops, so no leaf buffer follows the
gate. The budgets add up to 555 ps, 20 ps under 575 ps, and runs/clock_budget.rst
gives the measurements behind them.

=================================================== ======= =======
Level at SS                                         Floor   Budget
=================================================== ======= =======
Entry buffer and 153 um climb (BUFx12f SLVT, M7)    40 ps
Trunk run, about 850 um (BUFx12f SLVT every 150 um) 213 ps
Three two-way splits (BUFx16f SLVT)                 21 ps
Station flop taps, at most four on a path           14 ps
Block pin to each partition pin                     288 ps  310 ps
Pin buffer and run to the middle (2 x 72 um, M5)    55 ps
Level 1: BUFx24 SLVT, 2 branches of 70 um           36 ps
Level 2: BUFx16f SLVT, 2 branches of 35 um          25 ps
Level 3: BUFx16f SLVT, 4 branches of 41 um          33 ps
Level 4: BUFx16f SLVT, 4 branches of 21 um to ICGs  30 ps
ICGx8DC SLVT to at most 48 flops                    35 ps
Partition pin to its flops and SRAM pins            214 ps  245 ps
Block pin to every sink                             502 ps  555 ps
=================================================== ======= =======

The partition pins should lie within 15 ps of each other. Inside a
partition the flops spread about 20 ps, and the SRAM clock pins, 30 to 40 ps
ahead of their feeding flops, widen the window to about 55 ps (limit 60).
Across the block, with the top's flops matched to the partitions' mean, the
skew is about 70 ps (limit 100).

The top's flops are matched to the mean arrival at the partitions' flops
within 20 ps. Inside the partition every clock gate is split into copies of
at most 40 flops within 30 um and sized to ICGx8DC SLVT, so that it drives
its flops directly as the last level of the tree.

Each SRAM clock pin is hung on the register tree and clocked 30 to 40 ps
ahead of the flops that feed it, inside the 60 ps window. Its clock buffer
beside the pins is fed by a buffer beside the driver of the tree net that
it is hung on, so that the long wire to the macro does not load that net
and slow the flops behind it. The SRAMs' 50 ps
hold requirement then needs about one buffer on each input instead of five,
which keeps hold buffers under 10% of cell area. The partition's clock
latency is published in its timing views and in the integration notes.

As built, the trunk's last nodes drive the partitions' clock pins
directly, and each station's channel holds two flop taps, a quarter of the
chain slots' height above and below their middle. After the trees are
built, each flop tap and each clock gate of the top gets a chain of delay
buffers that brings its flops to the partitions' latency. The flow aims
them at 260 ps after the partition pin at SS, about the partition's own
extracted mean (250.9 ps), which puts them 5.0 ps before the flat run's
mean at SS.

The trunk's east-west runs lie on a lane without rails, six rows high,
along the middle of the north strip. Elsewhere in the strip every rail
meets each M7 strap of its supply in a via stack, and a wide M6 wire over
the rails steps round each stack through two V6 cuts, which had carried a
third of each stage's resistance. The global router gets no M6 in the
lane, the trunk's nets get guides on it after global routing, and M6 is
shut on the row on each side of it but for the trunk buffers' pins, so
that the router keeps each run on the lane's tracks. The ring clock's tree
keeps to M2 to M5, off the lane. In the partition, the ECO stage delays
any macro whose clock came more than about 40 ps before the flops' mean
once routed, with a buffer before its clock buffer.

In the flat run of release 1.5's build at SS the trunk reaches the
partition pins in 318.1 to 323.3 ps and the partition's tree takes
268.3 ps from its pin to its latest flop. Insertion is therefore 591.7 ps,
set by the latest partition flop, inside the target of 595 ps, and the
partition's sinks spread over 58.0 ps. The trunk is up to 13 ps over its
budget and the tree 23 ps over its own. ``runs/clock_levels.rst``
gives the levels of an earlier layout, ``runs/trunk_lane.rst`` the lane,
and ``runs/clock_and_outline.rst`` the SRAM clock feeds and the climb.

The delay chains are BUFx2 cells, which lose more of their delay from SS
to FF than the partitions' trees do, so the top's flops come early at FF
against the partitions'. The partition's AXI inputs therefore carry a
minimum delay of -10 ps, and its hold repair pads their short paths
inside the partition, where a buffer does not delay the long ones.

Both levels end with an ECO stage on the routed database
(``flow/eco.tcl``). The partition gets a driver beside each output pin
whose driver stands more than 80 um away, because its timing view folds
that wire into the pin's capacitance. The top repairs slew, hold and setup
on its own extraction, then hold and setup in shift mode, where the
scan outputs are timed. Both sessions pad the far-memory inputs' hold
beyond what they read, since sign-off reads it much worse, and the first
aims the AXI and far-memory outputs inside their budgets, since flat
timing reads them worse than the top alone. Its hold repair runs with
both corners loaded and pads some AXI inputs more than the fast corner
alone needs, so the stage ends by moving the top's regular-threshold
cells on every path within 25 ps of its setup limit at SS to SLVT in place,
where every path through the cell keeps 15 ps of hold at FF in both modes,
each corner timed alone (``flow/dcc_top/faster_paths.tcl``).

Each ECO aims the AXI outputs inside their budget, 15 ps in the partition
and 60 ps at the top (``constraints/dcc_channel_eco.sdc`` and
``constraints/dcc_top_eco.sdc``). The top's own timing reads these
outputs 52 to 56 ps kinder than flat timing, because its budgets count
from a register clocked later than the flat mean, so without the top's
aim its repair leaves slow port buffers that only the flat run sees
(``runs/closure_axi_outputs.rst``). The other ports keep their budgets,
so the AXI inputs keep their hold margin at FF.

The ring clock ``ring_clk`` (5.0 ns) is asynchronous to the core. Every
crossing between the two goes through a ``dcc_sync`` reset by its
destination domain, and the settings move as a whole set by a four-phase
handshake.

Power plan
----------

Each partition has M1 and M2 rails, M5 and M6 straps, and M5 straps over its
macros to reach their M4 supply pins. Its supply pins are the M6 straps. The
top runs M7 straps over the whole block, which are the block's supply pins,
joined to the partitions' M6 straps. The 3% static IR-drop budget is shared
as 1.5% for the partition and 1.5% for the top, because their drops add. For
IR analysis each 64x256 macro takes 2.0 mW and each 128x64 macro 1.2 mW.

Port budgets
------------

All budgets count from the mean clock arrival at the port registers, and
every AXI, HBM and memory-link port has a register next to its pin. The
top's budgets are the specification's. Each partition's budgets add the
top's feed-through to the top's budget (a port buffer and a short wire,
about 60 ps), and give each end of a memory-link or ring hop half its period.

A chain hop runs from a station's register through the channel, across one
partition and on to the next station's register, in one cycle of 915 ps
(943 ps less 28 ps of uncertainty). At the launching end the station's
clock-to-output (about 60 ps at SS) and the channel wire (about 30 ps) need
90 ps, and at the capturing end the station's merge and load logic with
its setup need about 200 ps. Each end is given 300 ps, which leaves the
partition 343 ps for its buffered run of about 95 um on M4 (about 60 ps).

==============  ===========  ===================  =================================
Ports           Top (ps)     Partition (ps)       Derivation
==============  ===========  ===================  =================================
AXI             470          530                  470 + 60
HBM             380          440                  380 + 60
Far memory      520          (top only)
Memory link     (inside)     471.5                943 / 2
Chain           (inside)     300 at each end      See below
Ring            2,000        2,500                5,000 / 2
Any, in shift   3,000        3,060                3,000 + 60
==============  ===========  ===================  =================================

Verification
------------

The specification and the reference model (``tb/dcc_ref_pkg.sv``) come
before the RTL. Each level's testbench is written from the specification by
a different author from the RTL and checks every response against the
reference model. Its workload run prints ``FIGURE hit_blocks_per_kcycle``
from a read-hit phase and ``FIGURE write_lines_per_kcycle`` from a separate
write phase, and another run prints ``FIGURE hit_latency_cycles``. The
limits hold them at 480 or more, 240 or more and 8 or less; at the top the
first two are the minimum over channels and the third the maximum.

Known limits
------------

The far-memory port runs at half its width. Scan has no compression, so a
chain is about 18,200 flops long. The partition is planned above the
requirements' cell estimate, as explained under the channel partition.

Pairing switch
--------------

CTRL bit 2, ``pair_off``, stops a placement from keeping a partner line
(``doc/interface.rst``). Release 1.3 added it as a functional ECO on
release 1.2's databases, with the RTL and testbench changes as patches in
``eco/pair_off/`` and the layout change as a script on the final
partition; release 1.4 has it in the RTL and lays it out with the rest.
The paragraphs below describe the ECO as it ran at commit d34dd6a.

The change lies inside the partition and adds no port: one ring-domain
register for the bit and its read-back, one more bit of the ring side's
copy register, one core-domain register for the core's copy, and one more
input to the merge decision. The switch enters the decision through a new
gate on its encoding term (``merge_enc != ENC_RAW``), which comes from the
compressor's output register, so that no placed gate changes and the path
from the block's metadata keeps its length. Each new register is a scan
flop, stitched after its nearest neighbour in a chain of its own clock, and
the new copy bit crosses under the existing handshake.

The change's size sets the ECO's goals: about three scan flops and ten
gates, and no placed cell moved or removed. The top keeps its cells and
wires; where the changed partition moves a flat path's margin, its hold
buffers may change threshold in place. ``runs/eco_pair_off.rst`` gives the
result.
