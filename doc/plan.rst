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
It gives 54,300 cells. ``COMPRESS_BYTES`` stays at 32: at 16 the compressor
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
partition is already above its planned size. Placement waits when it is
full.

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
32 bytes. Each placement takes one block read and one block write, two link
cycles each way, so writes and hits share the incoming link: the bench
measures them in separate phases.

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
Westbound stations (fills and acknowledgements), 8 ``dcc_rsp_station``    3,200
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
into two chain beats, and each westbound station takes the beats of its own
channel. The westbound chain has no back-pressure, so ``mem_rsp_`` has no
ready.

The eastbound chain is about 309 wires and the westbound one about 266. The
256-bit chains limit the far-memory port to one line every two cycles in
each direction (34 GB/s), and a 512-bit chain would not fit the channels.

Floorplan
---------

Partition
~~~~~~~~~

At the requirements' 24,000 cells of 0.18 um2 (4,320 um2) and 54%
utilization, with 4,236 um2 of macros, the partition core would be about
15,800 um2, or 72 x 220 um. The synthesized partition is larger (see
``runs/synthesis.rst``): 13,040 um2 with its macros, and about 1,250 um2 more
once every flop is a scan flop, so 54% utilization needs about 26,500 um2.

The partition's width w is chosen so that the block stays at 3:1. The block
is 8w + 156 um wide (eight partitions, eight 12 um channels less one, and
the 60 um gap) and h + 24 um tall, so 8w + 156 = 3(h + 24), and w h =
26,500 um2 gives w = 94.6 um and h = 280 um. The outline is 94.608 x
280.26 um: 657 tracks of 0.144 um (the common pitch of M3 and M5, so that
the top's pins stay on the partition's tracks) by 1,038 rows of 0.27 um.

Data flows from south to north for reads and from north to south for
writes. The two staging macros are stacked at the north-west (33.25 x
93.6 um) with their pins facing east, and the four victim macros at the
south-east (8.36 x 134.4 um) with their pins facing west, both flush with
the partition edge. The parser, victim control and block writer sit near the
south edge, the AXI interface near the north edge, and the compressor and
decompressor between them. Room is left beside every macro's pins for hold
buffers. The partition routes up to M6.

==============================================  =====
Pins                                            Edge
==============================================  =====
``axi_*``, ``mem_rsp_*``, ``ring_*``            North
``core_clk``, ``ring_clk``, resets, test ports  North, at the middle
``hbm_*``, ``mem_req_*``                        South
==============================================  =====

Block
~~~~~

=======================================================  ================
Region                                                   Width or height
=======================================================  ================
West channel (clock entry, ring ports, ring return)      12 um
Partitions 0 to 7                                        8 x 94.6 um
Vertical channels between partitions                     6 x 12 um
Keep-out gap between partitions 5 and 6                  60 um
East channel (gearbox and far-memory port)               12 um
North channel (westbound chain and stations, clock       12 um
trunk, AXI feed-through, port buffers)
South channel (eastbound chain and stations, HBM         12 um
feed-through, port buffers)
=======================================================  ================

With channels of 11.952 um (83 tracks) and a gap of 59.904 um, the block is
8 x 94.608 + 8 x 11.952 + 59.904 = 912.4 um wide and 280.26 + 2 x 11.88 =
304.0 um tall, a ratio of 3.0. Each partition's AXI pins lie under the block's
own AXI pins and its HBM pins over the block's HBM pins, so every crossing of
a channel is a straight vertical wire.

Each eastbound station sits in the south channel under its partition's
``mem_req_`` pins, and each westbound station in the north channel over its
``mem_rsp_`` pins. The channels are placement-blocked elsewhere, except for
a strip of port buffers along the block edge. M2, M4 and M6 then give about
770 horizontal tracks in 12 um, of which the chain takes about 40%, and the
partition's link drops straight into its station.

The 40 x 30 um keep-out on the south edge, between partitions 5 and 6,
blocks placement and routing on every layer that the block uses. Partition
5's station lies west of it, so only the 309 chain wires climb past it: at
about 45 vertical tracks per micron on M3, M5 and M7, they need 7 um on each
side, and the 60 um gap leaves 10. The top cannot route east over a
partition (M6 is the partition's, and M7 runs north to south), so the chain
climbs inside the gap. The top routes up to M7.

Clock plan
----------

The core clock enters at the middle of the west edge, rises in the west
channel to the north channel, and runs east as a balanced binary tree whose
eight leaves drive the partitions' clock pins. The trunk uses LVT or SLVT
buffers on double-width, double-spaced M6 and M7, with repeaters at the
channel crossings. It never enters the south channel, so it does not meet
the keep-out. The stations take the clock from the trunk in the north
channel, or from a branch down the nearest vertical channel for the south
channel. The farthest sink is about 1,300 um of wire from the clock pin (150 um up
the west channel, 900 um along the north channel and 280 um down the
partition).

==================================================  =================================
Budget at SS                                        Value
==================================================  =================================
Block pin to each partition clock pin               At most 330 ps, within 20 ps of
                                                    each other
Partition clock pin to its flops and SRAM pins      At most 230 ps, skew at most 60 ps
Top flops against the mean of the partitions' sinks Within 20 ps
Total insertion and skew                            At most 560 ps and 100 ps
                                                    (targets 595 and 100)
==================================================  =================================

Each SRAM clock pin is hung on the register tree and clocked 30 to 40 ps
ahead of the flops that feed it, inside the 60 ps window. The SRAMs' 50 ps
hold requirement then needs about one buffer on each input instead of five,
which keeps hold buffers under 10% of cell area. The partition's clock
latency is published in its timing views and in the integration notes.

As built, the trunk's last nodes drive the partitions' clock pins
directly, and each vertical channel of a last node holds two flop taps, at
its head and its foot, for the top's flops around it. After the trees are
built, each flop tap, each clock gate of the top and each leaf of flops
behind no gate gets a chain of delay buffers that brings its flops to the
partitions' published latency (298 ps at SS). The trunk takes 369 to 386 ps
and the partition's tree 304 ps at SS, so insertion is over its target;
``runs/route_dcc_top.rst`` gives the figures.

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

==============  ===========  ===================  =================================
Ports           Top (ps)     Partition (ps)       Derivation
==============  ===========  ===================  =================================
AXI             470          530                  470 + 60
HBM             380          440                  380 + 60
Far memory      520          (top only)
Memory link     (inside)     471.5                943 / 2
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
chain is about 7,800 flops long. The partition is planned above the
requirements' cell estimate, as explained under the channel partition.
