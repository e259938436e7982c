Pairing switch: a functional ECO on release 1.2
===============================================

Release 1.3 adds CTRL bit 2, ``pair_off`` (``doc/interface.rst``), to the
signed-off partition of release 1.2 without rebuilding it. The RTL change
is a patch (``eco/pair_off/rtl.patch``) that ``make eco-sources`` applies to
a copy of the frozen sources, and the layout change is a script on the
partition's final database (``eco/pair_off/eco.tcl``, ``make eco-layout``).
The top keeps its netlist and layout, is timed again with the changed
partition's views, and its GDS is merged again with the changed
partition's. The figures below are from the ECO run on the layouts of
release 1.2's release build (fbde65d), and again, the same, in release
1.3's build from a clean clone of ca1a208 (``release.rst``), which rebuilt
those layouts exactly.

The change
----------

The patch adds one ring-domain register for CTRL bit 2 with its read-back,
one more bit of the ring side's copy register, one core-domain register
for the core's copy, and one more input to the merge decision. The
setting enters the decision through a new gate on its encoding term, which
comes from the compressor's output register, so that the path from the
block's metadata is not lengthened and no placed gate changes.

Synthesis of the patched RTL gives three more registers than release 1.2
(17,437). The script finds each new register's twin by name (``ctrl[1]``,
``copy_data[31]`` and ``cfg_sweep``), copies the gate that drives the
twin's D pin with the twin's own bits replaced by the new ones, and finds
the merge decision's encoding term as the net that ``u_hbm.stage_raw``
registers. It then places each new cell on the nearest stretch of a row
where only fill stands, takes that fill out, stitches each new register
after its nearest chain neighbour on an ungated leaf of its own clock,
routes the changed nets again, fills the rows' gaps and extracts.

===================================  ===============  ====================  ==========================================
Cell                                 Master           Place (um)            Function
===================================  ===============  ====================  ==========================================
``g_settings.ctrl[2]``               SDFHx1 RVT       86.778, 216.270       CTRL bit 2, ring domain
``pair_off_ctrl_next``               AO33x2           87.642, 216.810       its next state, a copy of ``ctrl[1]``'s
``pair_off_ctrl_inverter``           INVx1            87.264, 216.000       its true value
``pair_off_read``                    OA31x2           91.584, 217.350       its read-back term into read data bit 2
``g_settings.copy_data[32]``         SDFHx1 RVT       86.994, 217.620       copy register bit 32, ring domain
``pair_off_copy_next``               AO32x1           86.778, 217.350       its next state, a copy of bit 31's
``pair_off_copy_inverter``           INVx1            87.426, 217.350       its true value
``pair_off_core_next``               AO33x2           83.322, 202.770       the core copy's next state, beside its twin's
``pair_off_crossing_inverter``       INVx1            83.538, 202.230       copy bit 32 into the core copy's load logic
``pair_off_core_driver``             BUFx4            83.484, 203.310       drives the 150 um run to the core copy
``cfg_pair_off``                     SDFHx1 RVT       46.008, 88.020        the core's copy, core domain
``pair_off_feedback_inverter``       INVx3            46.764, 88.290        its value back to its load logic
``pair_off_core_inverter``           INVx1            47.574, 87.480        its value to the merge decision
``u_hbm.pair_off_merge``             OR2x2            47.844, 86.940        the switch into the encoding term
===================================  ===============  ====================  ==========================================

Each cell stands within 1.5 um of its aim: the register that it drives, or
for the ring side's registers their twins. The core's copy stands beside the
merge decision that it feeds, and its load logic beside its twin's in the
ring node, where its inputs are. One 150 um run joins them each way, driven
by a BUFx4 and an INVx3. A first layout drove those runs from the logic's
INVx1 and AO33x2 and read slews of 540 to 790 ps against the 320 ps limit.

The new registers joined the chains of their clock domains:

==========================  =========================================  =====================  =====================
Register                    Chain position                             Chain                  Length (1.2 / 1.3)
==========================  =========================================  =====================  =====================
``cfg_pair_off``            after ``u_parser.out_payload[415]``        core chain 5           2,149 / 2,150
``ctrl[2]``                 after ``copy_data[31]``                    ring chain 8           117 / 119
``copy_data[32]``           after ``executing``                        ring chain 8           117 / 119
==========================  =========================================  =====================  =====================

The script took 24 fill cells out and routed 35 nets again: the new ones,
those that gained or lost a pin (the encoding term, the read term, the
clock leaves ``clknet_leaf_1_ring_clk`` and ``clknet_leaf_175_core_clk``,
three scan-enable nets and the chain neighbours' outputs) and the shared
inputs of the copied gates. Sign-off's ``frozen`` check then counts:

=================  ===========  ==============
Figure             Goal         Measured
=================  ===========  ==============
cells added        at most 20   14
cells removed      0            0
cells resized      0            0
cells moved        0            0
nets rerouted      at most 60   48
=================  ===========  ==============

The goals come from the change's size in the plan: three scan flops and
about ten gates, room for seven hold and buffer cells, and about four
nets for each of those thirteen cells. No hold or slew repair was needed
on the changed paths.

A failed first layout
---------------------

The first layout's read-back term for CTRL bit 2 was a plain OA21 that
gated ``ctrl[2]`` by the CTRL address only. Sign-off's ``equiv`` check
found two registers whose next states differ from the patched synthesis,
``u_ring_node.head_data[2]`` and ``spare_data[2]``. The read data of bit 2
is built differently from bit 1's: each register's term is gated there by
the net that is high while no register is being read, so the new term must
take it too. The script now finds that net as the input shared by the
terms of SWEEP_LAST bits 2 and 10, and the OA31 takes it, the CTRL select
and ``ctrl[2]``. ``equiv`` and ``rtl`` then pass, and the project's own
equivalence job (``make eco-equiv``) proves the patched RTL against its
synthesis and that synthesis against the ECO's final netlist.

Timing
------

``make eco-timing-report`` times the merge decision and every port group
on release 1.2's partition and on the ECO's, one corner a session with the
functional mode's constraints. Port budgets there count from the
reference pin that this session picks, which is not sign-off's, so the
port figures are only compared with each other; sign-off's own figures
follow below.

=============================================  ============  ============
Path (worst slack)                             Release 1.2   Release 1.3
=============================================  ============  ============
Merge decision, encoding input, setup at SS    +144.7 ps     +96.9 ps
Merge decision, switch input, setup at SS      none          +222.8 ps
Merge decision, encoding input, hold at FF     +86.8 ps      +106.4 ps
Merge decision, switch input, hold at FF       none          +64.2 ps
Every port group, setup at SS and hold at FF   as 1.2        the same within 0.2 ps
=============================================  ============  ============

The OR2 and its wire cost the encoding input 48 ps of its 145 ps. No port
path was touched: each port group reads the same slack before and after.

The top with the changed partition
----------------------------------

The partition's new views differ from release 1.2's in the last digits of
their tables only, and the abstract is the same. Timed with them, the
top's sign-off ``slack`` check read the same figures as release 1.2's:
+0.2 ps of setup at SS (+0.1 ps before) on the AXI inputs into ``u_ch5``,
and +8.8 ps of hold at FF.

Flat timing did not. With the top's and the changed partition's
extraction from their sign-off runs, ``scripts/flat_timing.tcl`` read
-3.1 ps of setup at SS on eight port inputs (``fm_rsp_data[71]``, AXI
inputs of ``u_ch5``, ``u_ch0`` and ``u_ch1``), where release 1.2 read +0.5
ps. The paths are release 1.2's to the picosecond; the difference is in
the port budgets' reference. The top's constraints count each budget from
the register clock pin nearest the mean clock arrival of all registers
(sign-off's own helper). Sixteen more registers moved that mean by 0.09 ps,
to 563.26 ps midway between early and late, and the nearest pin is now
another, whose late latency at SS is 605.7 ps against the old pin's 602.1
ps, since the two differ in how much of their tree the derates lengthen.
Every input budget therefore starts 3.6 ps later::

    release 1.2   reference u_ch4/u_mem.response_last/CLK      mean 563.17 ps
                  axi5_wstrb[8] -> u_ch5/u_axi.u_w.out_data[9]   slack  +1.2 ps
    release 1.3   reference u_ch6/u_compress.line[26]/CLK      mean 563.26 ps
                  axi5_wstrb[8] -> u_ch5/u_axi.u_w.out_data[9]   slack  -2.3 ps

The top's timing ECO (``eco/pair_off/top_paths.tcl`` and
``eco/pair_off/top.tcl``) mends this without touching a wire. A flat
session at SS, with the top extracted from release 1.2's database and the
changed partition's final parasitics, names the first hold buffer of the
top on each path with less than 5 ps of setup slack; at FF each is kept
where its paths keep 15 ps of flat hold; and each kept buffer moves to the
SLVT cell of its size in place, whose layout differs only in its implant.
On the release build it named 49 buffers on 51 paths (the worst at -5.7 ps
in this session), and kept all 49: the least flat hold among their paths
at FF was 65.6 ps. The top's configuration keeps
ports, logic, placement, pins and outline, with goals of no cell added,
removed or moved and no net rerouted.

==========================================  =============  =============
Top figure                                  Before         After
==========================================  =============  =============
Sign-off setup, worst mode and corner       +0.2 ps        +3.4 ps
Sign-off hold, worst mode and corner        +8.8 ps        +8.8 ps
Flat setup, ``func`` at SS                  -3.1 ps        +1.3 ps
Flat hold, ``func`` at FF                   +11.3 ps       +11.3 ps
Flat setup and hold, ``shift``              not run        +19.1, +8.8
Cells resized (``frozen``)                  none           49
==========================================  =============  =============

The "before" figures come from trial sign-off runs of the ECO
configurations (``--only``) before the top's timing ECO; the "after"
figures are those of release 1.3's build (``release.rst``), whose whole
sign-off runs and flat timing read the same. The flat setup margin stays
thin: the reference that the budgets count from moves with any change of
the clock tree's sinks, by a few picoseconds either way.
