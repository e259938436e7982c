Integration notes
=================

Modbury-DCC is delivered as one hard block, ``dcc_top``, which holds eight
copies of the hardened partition ``dcc_channel`` (``u_ch0`` to ``u_ch7``,
west to east) and serves eight HBM3 channels. The accelerator carries eight
such blocks. This page gives what you need to place the block, connect it,
clock it, bring it up and test it, and what the partition promises if you
reuse it on its own. The ports and their behaviour are specified in
``doc/interface.rst``, and the structure in ``doc/plan.rst``.

The figures below come from the hand-off of release 1.5
(``runs/release.rst``): one ``make signoff`` from a clean clone of commit
f162b41, with the final databases of both levels, the parasitics from
their sign-off extraction, and ``make handoff`` run on them.
Each table names the hand-off file or the run that it comes from, and
``runs/clock_and_outline.rst``, ``runs/layout_repairs.rst``,
``runs/closure_axi_outputs.rst`` and ``runs/trunk_lane.rst`` give the runs
that led to these layouts. Where the hand-off has no figure, the text says
that it was not measured. Both levels end SIGNOFF PASS and every one of
the project's own checks passes, so the block is signed off at its
targets.

Hand-off views
--------------

``make handoff``, run after ``make signoff``, writes every view into
``build/handoff`` and lists each file with its size and the command that
made it in ``build/handoff/MANIFEST``.

=====================================  ==========================================================
File                                   Content
=====================================  ==========================================================
``dcc_top.gds``                        The block's GDS, with the partitions merged in
``dcc_top.lef``                        The block's abstract
``dcc_top_slow.lib``,                  The block's timing view at SS, FF and TT, each written in
``dcc_top_fast.lib``,                  a session of its own with the top's extracted parasitics
``dcc_top_typical.lib``                of that corner
``dcc_top.odb``, ``dcc_channel.odb``   Each level's final database, readable by OpenROAD
``dcc_top.def``, ``dcc_channel.def``   Each level's final DEF
``dcc_top.v``, ``dcc_channel.v``       Netlists without fill, tap and decap cells
``*_physical.v``                       Netlists with every physical cell
``dcc_channel.lef``                    The partition's abstract, which the top's DEF and
                                       database need
``<level>_SS.spef``, ``_FF``, ``_TT``  Each level's parasitics from its sign-off extraction
``<level>_func.sdc``, ``_shift.sdc``   Each level's constraints by mode, standing alone
``dcc_channel_slow.lib``,              The partition's timing views at SS, FF and TT, each
``dcc_channel_fast.lib``,              written in a session of its own, with which the top was
``dcc_channel_typical.lib``            closed
``dcc_channel_budgets_func.sdc``,      The partition's port budgets by group (see below)
``dcc_channel_budgets_shift.sdc``
``port_budgets.txt``                   The budget table and what the top gives each group
``clock_latency_budget.txt``           The partition's clock-latency budget
``flat/clock_SS.log``, ``_FF``         Full output of the flat clock report
``flat/timing_<mode>_<corner>.log``    Flat timing summary in ``func`` and ``shift`` at SS and FF
=====================================  ==========================================================

The SPEF files of the three corners are the same extraction, since the
kit's extraction rules have one corner, so the corner only names the timing
views they go with.

The mode files source nothing. Each port budget counts from a named
register clock pin, the one whose arrival lies nearest the mean clock
arrival of the level's registers, found on the handed-off layout in a
session with the slow corner alone. The header of each file gives that pin
and its arrival at SS. The files set propagated clocks, so read them with
the level's parasitics. The budget files ``dcc_channel_budgets_<mode>.sdc``
count from the same pins. The layout tool's session that resolves them
counts the SRAMs' clock pins into the mean, which sign-off's own helper
leaves out, so the pins it names differ from sign-off's; on release 1.2
their arrivals lay within 0.13 ps of sign-off's.

``make handoff`` fails when a view is missing or empty, and it reads each
view back once before it writes the manifest:

================================  ============================================================
View                              Read-back
================================  ============================================================
LEF                               Read by the timer. The macro must have a size and its supply
                                  pins, and the file must end with ``END LIBRARY``
Liberty                           Read by the timer, one corner at a time. Each view's block
                                  (``dcc_top`` or ``dcc_channel``) must have exactly its
                                  abstract's signal pins
Netlist and SPEF                  The netlist is linked and each corner's SPEF read onto it.
                                  Every net it names must exist, the file must end on a whole
                                  record, and at most 1% of loaded nets may lack parasitics
Constraints                       Each mode file is read with its level's netlist and SS
                                  parasitics (the partition's slow view at the top) and no
                                  sign-off helper. It fails on a leftover ``source``, a missing
                                  object, a delay not counted from a register clock pin or a
                                  port without a delay, and must equal the constraints of the
                                  session that resolved it
ODB, DEF, physical netlist        Each is read, and the three must hold the same instances
GDS                               Read by KLayout. The top cell must be ``dcc_top``, with shapes
                                  of its own and child cells
================================  ============================================================

``make test-scripts`` shows that each read-back fails on a copy of its view
cut short by a third, and the whole check on an empty view.

To rebuild one view, remove it and run ``make handoff`` again. The block's
abstract and the slow view are written together, and the port budget files
together. Each level's database and layout come from ``make final`` and
``make top-final``, and its parasitics from its sign-off run.

Placement and pins
------------------

The block is 912.816 x 309.96 um and routes up to M7. The partitions are
94.608 x 286.2 um and route up to M6. They stand in one row at y 11.88 um,
106.56 um apart, with a channel of 11.952 um between neighbours, and each
partition's stations stand in the channel east of it. Pin figures are from
``build/handoff/dcc_top.lef``:

==========  ====================================================  ============  ========================
Edge        Ports                                                 Layers        Pins
==========  ====================================================  ============  ========================
North       ``axi0_*`` to ``axi7_*``, in channel order from west  M3, M5        5,648, x from 47.8 to
                                                                                899.0 um
South       ``hbm0_*`` to ``hbm7_*``, facing the HBM3 PHYs        M3, M5        5,056, x from 12.5 to
                                                                                892.0 um
East        ``fm_req_*`` and ``fm_rsp_*``, interleaved            M6, M4        564 and 522, y from 31.5
                                                                                to 289.3 um
West        ``core_clk`` at the middle                            M4            y 155.0 um
West        ``ring_clk``, ``ring_in_*`` and ``ring_out_*``        M4, M6        y 156.9 um and 295.4 to
                                                                                296.0 um
West        Resets, ``scan_in``, ``scan_out``, ``scan_en`` and    M4, M6        y 14.0 to 153.0 um
            ``test_mode``
==========  ====================================================  ============  ========================

The far-memory pins continue the chains of ``u_ch7`` to the east edge. The
830 pins on M6 stand one to a track at the heights of ``u_ch7``'s east-edge
pins, three to a chain slot, and the other 256 ``fm_rsp_*`` pins are on M4
between y 31.7 and 244.2 um.

The 40 x 30 um keep-out stands on the south edge, centred in the 60.336 um
gap between ``u_ch5`` and ``u_ch6`` (x 649.528 to 689.528 um). It is closed
to cells and blocked to routing up to M7, and the top's floorplan check
finds it empty. Your thermal sensor and process monitor go there, beside the HBM
PHYs. Do not route over it.

Inside the block each partition's AXI pins lie under the block's AXI pins
and its HBM pins over the block's HBM pins. The partition's pins, from
``build/handoff/dcc_channel.lef``, are:

========================================================  ======  ======  =============
Ports                                                     Edge    Layers  Count
========================================================  ======  ======  =============
``axi_*``, ``ring_*``, clocks, resets, ``scan_en`` and    North   M3, M5  734
``test_mode``
``hbm_*``                                                 South   M3, M5  632
``chain_e_in_*``, ``chain_w_out_*``, ``scan_in``          West    M6      309, 266, 9
``chain_e_out_*``, ``chain_w_in_*``, ``mem_req_*``,       East    M6      309, 267, 306,
``scan_out``                                                              9
========================================================  ======  ======  =============

The chains cross each partition on feedthrough ports. Every chain bit has
one slot, at the same height on the partition's west and east edges, so
that each bit crosses its channel straight through the station there. The
slots start at y 19.6 um and hold three M6 tracks 0.192 um apart: the
eastbound bit, the westbound bit and, on the east edge, a ``mem_req_*``
bit. Fills reach the partition on ``chain_w_in_*`` with
``chain_w_in_local`` set, and the partition has no ``mem_rsp_*`` ports.
The scan pins take one slot per chain above the chains, from y 278.0 to
284.6 um.

Power
-----

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, 0.544 um
wide at a 10.656 um pitch, with ``VDD`` and ``VSS`` alternating every
5.328 um, running north to south over the whole block. Each strap stands
at least 0.496 um from every partition edge, so that the router
reaches the chain pins from the M7 tracks just inside the edges. Over the
keep-out the straps stop at y 30.1 um. They join each partition's M6 straps
(0.288 um at a 5.4 um pitch), which are the partition's supply pins. Each
partition has M1 and M2 rails, M5 and M6 straps, and M5 straps over its
macros to their M4 supply pins.

The specification's 3% static IR drop is shared as 1.5% for the partition
and 1.5% for the top, because their drops add. Your bumps and grid above
M7 come on top of that. The hand-off carries no IR figure. The whole
sign-off runs of both levels on these layouts (``build/signoff/dcc_channel``
and ``build/signoff/dcc_top``) passed their static IR check with these worst
drops:

========  ===============  ===========  ===========
Rail      Partition        Top          Sum
========  ===============  ===========  ===========
VDD       0.434%           1.170%       1.604%
VSS       0.441%           1.127%       1.569%
========  ===============  ===========  ===========

The sum adds the worst drop of each level, so it overstates the drop at
any one cell, because the two worst points need not coincide.
``make own-ir_drop_sum`` adds them from the runs' reports.

For IR analysis each 64x256 macro takes 2.0 mW and each 128x64 macro
1.2 mW. The block holds 16 and 32 of them.

Clocks
------

=============  ========  ===============================================
Clock          Period    Use
=============  ========  ===============================================
``core_clk``   943 ps    Everything but the ring; 10 ns in ``shift``
``ring_clk``   5.0 ns    Configuration ring, asynchronous to ``core_clk``;
                         10 ns in ``shift``
=============  ========  ===============================================

Deliver ``core_clk`` to the block pin at the middle of the west edge.
The block's clock tree starts there, so its insertion delay counts from the
pin. A trunk of BUFx12f SLVT buffers, one every 150 um on 0.16 um wide M6
and M7, carries the clock along the block, with two flop taps in the
channel of every station. Its east-west runs lie on a lane without rails
along the middle of the north channel's cell strip. Each partition's clock
gates are split into copies that drive their flops directly and sized to
ICGx8DC. The timing views carry the insertion delay, and the flat clock
report measures it
(``build/handoff/flat/clock_SS.log`` and ``clock_FF.log``):

==============================================  ==============  ==============  ===============
Figure                                          SS              FF              Target
==============================================  ==============  ==============  ===============
Insertion, block pin to the latest sink         591.7 ps        427.0 ps        at most 595 ps
Earliest sink                                   527.6 ps        378.4 ps
Skew over 146,149 core flops and 80 SRAM pins   64.1 ps         48.5 ps         at most 100 ps
==============================================  ==============  ==============  ===============

Plan your tree for the 591.7 ps that the block takes at SS. Every crossing
between the clocks goes through a synchronizer or a four-phase handshake,
and each level bounds it to 943 ps with ``set_max_delay
-ignore_clock_latency``. Your tree needs no relation between the two
clocks.

Resets
------

Both resets are active low, asserted asynchronously and released after two
edges of their own clock inside each level. Hold each for its minimum
length with both clocks running.

===============  =======================  ==============================================
Reset            Minimum length           What it does alone
===============  =======================  ==============================================
``core_rst_n``   16 ``core_clk`` cycles   Clears every core register, the top's
                                          stations and the core's copy of the settings.
                                          The ring's registers are kept, and after the
                                          reset the core fetches a copy of them
``ring_rst_n``   4 ``ring_clk`` cycles    Returns the ring's registers to their reset
                                          values and drops the packet in each node. The
                                          core keeps its copy, so traffic goes on
===============  =======================  ==============================================

While a domain is in reset, no port of it accepts a transfer
(``axi_*ready``, ``hbm*_rx_ready``, ``fm_rsp_ready`` and ``ring_in_ready``
are 0). The AXI, HBM and far-memory partners must be reset by ``core_rst_n``
together with the block and drop their outstanding transactions, because
the block forgets every request in flight. Each reset port is bounded to
four core cycles or one ring cycle from the pin to every register, well
inside its minimum length.

Configuration ring and start-up
-------------------------------

The ring is a valid/ready byte link on ``ring_clk`` with a start-of-packet
flag. It enters on ``ring_in_*``, passes the top's node (hop 0) and the
partitions ``u_ch0`` to ``u_ch7`` (hops 1 to 8), and leaves on
``ring_out_*``. A packet is three bytes: the hop count with ``sop`` 1, then
a byte with bit 7 for write, bit 6 for done and bits [5:0] for the register
address, then the data, which a read fills in on the way back. A node in
reset holds ``ring_in_ready`` at 0, and after its reset it drops bytes up to
the next ``sop``.

=======  ===============  ====  ======  ===========================================
Address  Register         R/W   Reset   Bits
=======  ===============  ====  ======  ===========================================
0x00     ID               R     0xD1    0xD0 at the top's node
0x01     CTRL             R/W   0x00    [0] enable, [1] sweep, [2] pair_off
0x02     CHSEL            R/W   0x00    [5:0] channel select, address bits [12:7]
0x03     SWEEP_LAST0      R/W   0xFF    Last block index swept, bits [7:0]
0x04     SWEEP_LAST1      R/W   0xFF    Bits [15:8]
0x05     SWEEP_LAST2      R/W   0xFF    Bits [23:16]
0x08     STATUS           R     0x00    [0] copy pending, [1] core loaded,
                                        [2] sweep busy, [3] sweep done, [4] open
0x09     SCRATCH          R/W   0x00    No effect
=======  ===============  ====  ======  ===========================================

The top's node has only ID and SCRATCH. CTRL bit 2 (``pair_off``) exists
from release 1.3 on, and both releases read 0xD1 from ID. Bring each
partition up in this order, after both resets have ended:

1. If your software must know the release, probe it: write ``CTRL`` with
   0x04 and read it back. It returns 0x04 from release 1.3 and 0x00 from
   release 1.2, which ignores the bit.
2. Write ``CHSEL`` with the channel select that the NoC decodes for this
   channel. Writebacks rebuild their address bits [12:7] from it, so a
   wrong value writes back to another channel's lines.
3. Write ``SWEEP_LAST0`` to ``SWEEP_LAST2`` with the last block index to
   clear (0xFFFFFF for the whole channel).
4. Write ``CTRL`` with 0x03, or 0x07 to turn pairing off. The core takes a
   copy of the settings and writes an empty block at every index up to
   ``SWEEP_LAST``, one block every two cycles (about 32 ms for all 2^24
   blocks).
5. Read ``STATUS`` until bit 4 is 1. The AXI port is then open.

Where the HBM contents are known (empty blocks, or a core reset that keeps
the cache), write ``CTRL`` with 0x01 (or 0x05) instead and skip the sweep.
The sweep runs once after each core reset, so writing the sweep bit again
does not repeat it.

After a ring reset alone, write ``CHSEL`` first, then ``SWEEP_LAST`` and
``CTRL``, as at bring-up: every such write copies the whole set, and the port
stays closed until ``CTRL`` is written with its enable bit.

Run the probe only while the port is closed. Every CTRL write starts a new
copy to the core, so probing a running channel writes its enable bit to 0,
which closes the AXI port, and changes its pairing. You may change
``pair_off`` on a running channel by writing the whole CTRL value with the
new bit 2. The new value applies once ``STATUS`` bit 0 reads 0 again, and
the specification gives the rule for placements in between. A core reset
keeps the setting, because the copy that opens the port again reloads it
from ``CTRL``.

Scan
----

The block has nine chains, each threaded through ``u_ch0`` to ``u_ch7`` in
order and then through the top's own flops, from ``scan_in[k]`` to
``scan_out[k]``. Every chain has one lockup latch at the end of each
partition's section and one at the end of the top's. Each partition takes
its chains in on its west edge and out on its east edge. Traced on the
hand-off netlists with ``scripts/scan_shift.py build/handoff/dcc_top.v
build/handoff/dcc_channel.v --top dcc_top --trace-only``:

=========  ==========  ==================  ===============
Chain      Clock       Flops               Lockup latches
=========  ==========  ==================  ===============
0 to 7     core_clk    18,254 to 18,263    9 each
8          ring_clk    1,008               9
=========  ==========  ==================  ===============

Chains 2, 5 and 7 invert their data and the others do not. ``make
scan-shift-top`` shifted a pattern through all nine chains of the final
netlists with no mismatch. In ``shift``, set
``scan_en`` and ``test_mode`` to 1 and run both clocks at 10 ns. ``scan_en``
opens the clock gates through their test pin, and ``test_mode`` makes the
reset synchronizers pass the reset ports straight through. In capture, with
``test_mode`` 1 and ``scan_en`` 0, the clock gates follow their enables. Every port has a 3.0 ns budget at the block in
``shift``, and ``scan_en`` reaches the whole block within 7 ns. In ``func``
both test ports must be 0, and the scan ends carry no setup check.

Bandwidth
---------

Each partition's misses and writebacks share one 256-bit eastbound chain,
and fills and write acknowledgements one 256-bit westbound chain, so the
far-memory port carries at most one 64-byte line every two cycles in each
direction (34 GB/s at 1.06 GHz), though it is 512 bits wide. Under
saturation each partition gets an eighth of that. The HBM3 controller must
return each block within 58 cycles of its read command for a partition to
keep one block every two cycles.

Port budgets
------------

The block's budgets are the specification's, counted from the mean clock
arrival at the block's port registers:

==============  ==========  ==========
Ports           func        shift
==============  ==========  ==========
AXI             470 ps      3,000 ps
HBM             380 ps      3,000 ps
Far memory      520 ps      3,000 ps
Ring            2,000 ps    3,000 ps
==============  ==========  ==========

The partition is closed to the budgets below, which ``make handoff`` reads
from its constraints in each mode (``port_budgets.txt``). Each is an input
and output delay outside the partition, counted from the mean clock arrival
at the partition's port registers, with a minimum of 0. The AXI inputs
have a minimum of -10 ps, because the top's flops, from which the block's
budgets count, come about that much early at FF against the partition's
mean; the partition pads its own short AXI input paths for it.

=========================  ==========  ==========  ===========================================
Port group                 func (ps)   shift (ps)  Derivation
=========================  ==========  ==========  ===========================================
AXI (706 ports)            530         3,060       The block's 470 ps plus the top's
                                                   feed-through (a port buffer and a short
                                                   wire, 60 ps)
HBM (632)                  440         3,060       380 + 60
``mem_req_*`` (306)        471.5       3,060       Half the period at each end of the hop
                                                   between partition and station
``chain_e_*`` (618),       300         3,060       Each end of a hop outside the partition
``chain_w_*`` (533)                                gets 300 ps (station clock-to-output and
                                                   channel wire, or station logic and setup),
                                                   which leaves the feedthrough 343 ps
Ring (22)                  2,500       3,060       Half the ring period
Test (18)                  3,060       3,060       The block's 3,000 ps plus 60. In ``func``
                                                   ``scan_en`` and ``test_mode`` are held at
                                                   0 and the scan ends have no setup check
=========================  ==========  ==========  ===========================================

``make handoff`` also measures what the top gives each group at SS in
``func``: the data arrival at each partition input and the time by which
each output must leave, from the top's slow timing session, against each
copy's mean flop arrival from the flat clock report. The delay that the
top leaves outside the partition (implied) should not exceed the budget.
Worst over the eight copies, from ``build/handoff/port_budgets.txt``:

=========================  ======  ========  ==========  ===========  ===============================
Group                      Side    Budget    Implied     Headroom     Worst pin
=========================  ======  ========  ==========  ===========  ===============================
AXI                        in      530       612.7       -82.7        ``u_ch5/axi_awaddr[41]``
AXI                        out     530       571.4       -41.4        ``u_ch1/axi_rdata[115]``
HBM                        in      440       538.6       -98.6        ``u_ch5/hbm_rx_data[125]``
HBM                        out     440       487.3       -47.3        ``u_ch1/hbm_tx_data[275]``
``mem_req_*``              in      471.5     1,793.8     -1,322.3     ``u_ch7/mem_req_ready``
``mem_req_*``              out     471.5     442.7       28.8         ``u_ch4/mem_req_last``
``chain_e_*``              in      300       1,780.1     -1,480.1     ``u_ch7/chain_e_out_ready``
``chain_e_*``              out     300       498.0       -198.0       ``u_ch2/chain_e_out_valid``
``chain_w_*``              in      300       318.0       -18.0        ``u_ch7/chain_w_in_data[5]``
``chain_w_*``              out     300       437.5       -137.5       ``u_ch5/chain_w_out_valid``
=========================  ======  ========  ==========  ===========  ===============================

Only the ``mem_req_*`` outputs stay within their budget on this measure,
while the top's sign-off, which times the same paths through the
partition's views, passes at every corner. The measure joins two readings
of the boundary: the top's view session places the partition pins about
11 ps earlier than the flat report (307.1 to 312.4 ps against 318.1 to
323.3 ps), and the arrival at a pin is set against the copy's mean flop
arrival, not against the registers that capture it. Its excesses have not
been traced path by path, so they are not known to be failing paths; the
two ready inputs of ``u_ch7``, which arrive more than a period after the
partition's mean, are not. Ring ports (on ``ring_clk``) and the scan ends
are not measured.

Clock-latency budget
--------------------

The partition's own tree takes its ``core_clk`` pin to every flop and SRAM
clock pin. Its figures, from the flat clock report through
``build/handoff/clock_latency_budget.txt``, agree in all eight copies
within 1.0 ps at SS and 0.8 ps at FF. The table gives the range over the
copies:

========================================  ================  ================
Figure                                    SS (ps)           FF (ps)
========================================  ================  ================
Pin to flops, minimum                     234.9 to 235.8    161.1 to 161.9
Pin to flops, mean                        250.1 to 251.1    174.2 to 175.0
Pin to flops, maximum                     267.5 to 268.4    189.3 to 190.1
Pin to SRAM clock pins                    209.5 to 233.8    146.2 to 160.9
Top's arrival at the eight partition      318.1 to 323.3    232.2 to 236.9
pins (block pin to partition pin)
========================================  ================  ================

Each SRAM clock pin is clocked ahead of the registers that feed it, so that
its 50 ps hold needs few buffers. The plan asks 30 to 40 ps, which the
staging macros and ``g_rf[2]`` meet at SS; ``g_rf[1]`` leads by up to 42
ps and ``g_rf[0]`` and ``g_rf[3]`` by 17 to 20 ps, and the partition's hold
repair meets their hold. The lead on the mean of its feeding registers:

============================================  ==========  ==========
SRAM clock pin                                SS (ps)     FF (ps)
============================================  ==========  ==========
``u_staging.g_sram[0]`` ``clk``               33.1        20.2
``u_staging.g_sram[1]`` ``clk``               29.6        25.4
``u_victim.g_rf[0]`` ``wclk``, ``rclk``       20.1, 18.1  15.9, 14.2
``u_victim.g_rf[1]`` ``wclk``, ``rclk``       41.7, 40.1  28.0, 27.3
``u_victim.g_rf[2]`` ``wclk``, ``rclk``       31.4, 28.9  29.7, 27.6
``u_victim.g_rf[3]`` ``wclk``, ``rclk``       18.7, 17.4  18.1, 17.3
============================================  ==========  ==========

The port budgets count from the mean clock arrival at the port registers,
so every port register should be clocked at the partition's mean. Each
group's registers (those that capture from its inputs or launch its
outputs through any logic) against that mean, positive when later:

=========================  ==========  ==========  ===========
Group                      SS (ps)     FF (ps)     Registers
=========================  ==========  ==========  ===========
AXI                        -2.0        -1.8        1,243
HBM                        +1.9        +0.9        1,229
``mem_req_*``              -0.5        -0.3        348
``chain_w_*``              -0.5        -0.0        263
Test                       -0.4        +0.3        18
=========================  ==========  ==========  ===========

The hand-off gives no group for the eastbound chain, whose ports cross the
partition through buffers and reach no register in it.

The timing views publish the partition's latency, and the flow delays the
top's own flops to the partition pin plus 260 ps
(``CHANNEL_CLOCK_LATENCY`` in ``flow/dcc_top/config.mk``), about the
partition's extracted mean (250.9 ps), so that they stand near the flat
run's mean. The flat clock
report checks the tree against budgets derived from the library
(``runs/clock_budget.rst``):

==========================================  ==========  ===========  ===========
Budget                                      Limit       SS           FF
==========================================  ==========  ===========  ===========
Block pin to every partition pin            310 ps      323.3 ps     236.9 ps
Spread of the partition pins                20 ps       5.2 ps       4.7 ps
Partition pin to its latest sink            245 ps      268.3 ps     190.1 ps
Skew within a partition                     60 ps       58.0 ps      43.1 ps
Top's flops against the partitions' mean    20 ps       5.0 ps       15.2 ps
==========================================  ==========  ===========  ===========

At SS the trunk is up to 13 ps and the partition's tree 23 ps over its
budget, and insertion, set by the latest partition sink, is 3.3 ps inside
its target. The top's flops (549.1 to 589.6 ps at SS) stand 5.0 ps before
the partitions' mean at SS and 15.2 ps before it at FF, since their delay chains of BUFx2 cells lose more delay from SS to FF
than the partitions' trees do. The partition's AXI inputs carry their
-10 ps minimum for that reason.

Flat timing
-----------

Both levels timed flat, with the partition's netlist and parasitics in each
copy and every loaded net annotated (``build/handoff/flat/timing_*.log``):

==================  =================  =================
Mode and corner     Setup              Hold
==================  =================  =================
``func``, SS        +17.2 ps           +28.3 ps
``func``, FF        +152.4 ps          +1.7 ps
``shift``, SS       +150.4 ps          +25.7 ps
``shift``, FF       +787.8 ps          +1.7 ps
==================  =================  =================

Setup and hold pass at both corners in both modes. The closest setup
paths at SS are AXI inputs into the partitions (+17.2 ps on
``axi5_bready`` into ``u_ch5``), and the closest hold paths at FF are
far-memory outputs (+1.7 ps on ``fm_req_data[75]``), whose hold the top's
repairs ease by 40 ps (``runs/clock_and_outline.rst``). The top's ECO stage
ends by moving its regular-threshold cells on every path within 25 ps of
its setup limit to the SLVT threshold where hold allows
(``runs/layout_repairs.rst``). The top's own timing reads the AXI
outputs 52 to 56 ps kinder than the flat run, because the register that
its budgets count from is clocked later than the flat mean, so both ECO
stages aim the AXI outputs inside their budgets
(``runs/closure_axi_outputs.rst``). If you time the block through its
views, allow for that difference on the AXI outputs.
