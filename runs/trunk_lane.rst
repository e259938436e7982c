The trunk's lane: fifth insertion attempt
=========================================

Release 1.1 reached its latest sink 617.1 ps after the block's clock pin at
SS, against a target of 595 ps. ``clock_levels.rst`` traced a third of each
trunk stage's resistance to the V6 cuts where the wide M6 wire steps over
the north strip's via stacks, and found that a lane without rails did not
help much because the router still laid the trunk beside it. This attempt
keeps the trunk on the lane. It met the target on a trial of the top
with the release 1.1 partition, and the flow builds it since 88530fc.
With two further changes, to the partition's macro clocks and to the
top's far-memory hold, the release 1.2 build meets it at 584.5 ps and
ends SIGNOFF PASS at both levels.

Change
------

The lane is the one of the earlier trials: six rows cut away along the
middle of the north strip (``flow/dcc_top/floorplan.tcl``), so that no rail
and no via stack lies in it. The M6 supply shapes nearest it leave 1.566 um
free (301.077 to 302.643 um), room for five of the trunk's wide wires. Three
steps keep the trunk there.

- The global router gets no M6 capacity in the lane
  (``flow/dcc_top/trunk_capacity.tcl``), so other nets' guides keep out of
  it.
- After global routing, each trunk net driven from the strip gets new
  guides (``flow/dcc_top/trunk_lane.tcl``): the lane's gcell rows on M6
  from its westmost to its eastmost pin, each pin's gcell on every layer,
  and an M7 column from each pin to the lane.
- The same hook shuts M6 on the row on each side of the lane, but for a
  window over each trunk buffer for the way into its pins. The trunk's
  buffers stand on the row above the lane.

The ring clock's tree is held to M2 to M5 (the routing-layer hook in
``tools/``), because its long M6 runs along the north channel took lane
tracks in the trials below. At 200 MHz it has the slack for the lower
layers.

.. image:: dcc_top_lane.png

A 24 um stretch of the north strip of the release build, from x 226 um
(``make top-route-picture``, ``final_lane.png``): the rows of rails above
and below, the lane between them with the trunk's runs on M6, and the M7
jumpers to the trunk buffers on the row above the lane.

How it was judged
-----------------

The trials started from the database of trial F of ``clock_levels.rst``
after global routing (the lane, with nine tenths of the strip's M6 taken
from the global router beside it), and ran the detailed router alone on it,
without timing, in one session each. The V6 cuts on the trunk's nets in
the written DEF were counted. The last trial went through the whole flow
of the top, ECO and final stages included, with 8 threads, on the release
1.1 partition. Its top was extracted by ``signoff run --only parasitics``,
and ``scripts/flat_clock.tcl`` and ``scripts/flat_timing.tcl`` ran on that
and on the release build's partition parasitics. Trial F was built again
first and read the same 605.8 ps as before.

==========================================  ==================  =========================
Trial                                       V6 cuts on trunk    Flat clock, SS
==========================================  ==================  =========================
Release 1.1                                 1,028               insertion 617.1 ps
F again (lane, capacity cut beside it)      630                 insertion 605.8 ps
Runs drawn as M6 wires on the lane's        663                 not run
tracks before detailed routing
Guides on the lane                          550                 not run
Guides on the lane, runs drawn as well      566                 not run
Lane's M6 taken from the global router,     538                 not run
guides on the lane
The trunk routed with every other net's     602                 not run
guides cleared, then the rest
M6 shut beside the lane, with guides        320                 not run
and the lane's capacity cut
The same, ring clock held off M6            269                 not run
The same, trunk nets routed first           269                 not run
Flow to GDS: the same, without the          283, 0 router       insertion 589.3 ps,
capacity cut beside the lane                violations          pins 314.9 to 323.9 ps
==========================================  ==================  =========================

The router took the drawn wires up and routed the nets again, and alone
the new guides changed little: in every trial before the M6 blockages, the
runs whose lane tracks were taken by another trunk net or by the ring
clock's tree switched at each strap between the track over the rail at
302.67 um and the one over the rail at 302.94 um, passing each rail's stack
on the other track (``clock_trunk_half1_repeater1_out`` made 19 such steps
over 111.6 um). Shutting M6 on those rows left the router only the lane.
What cuts remain are the ways into the buffers' pins, the drops of the
four node nets to their partitions' pins (24 to 26 cuts each) and a few
steps where the node nets cross.

Result
------

Block pin to the pin of ``u_ch5``, nominal delays at SS (derates set to
1.0, as in ``clock_levels.rst``), release 1.1 against the flow's trial:

====================================  ============  ============
Stage                                 Release 1.1   Lane
====================================  ============  ============
Pin and entry buffer                  23.5          23.4
Climb of the west channel (corner)    57.8          61.1
Run east, repeater 1                  92.2          91.4
Run east, repeater 2                  127.2         123.7
Run east, repeater 3                  162.3         156.8
Root                                  200.3         192.6
Half, repeater                        243.2         226.7
Half node                             281.3         262.6
Node over partitions 4 and 5          329.7         306.4
====================================  ============  ============

A 112.6 um stage of the run east now takes 30.3 to 33.1 ps (34.4 to 35.1
before). The flat clock script reads:

::

    flat clock func slow: insertion 589.3 ps (at most 595), skew 72.0 ps (at most 100), earliest sink 517.3 ps
    flat clock budget func slow: block pin to partition pins 314.9 to 323.9 ps (at most 310, OVER), spread 8.9 ps (at most 20, within)
    flat clock func slow: PASS
    flat clock func fast: insertion 427.0 ps (at most 595), skew 59.2 ps (at most 100), earliest sink 367.8 ps
    flat clock func fast: PASS

Flat timing passed in both modes at both corners on the trial (func setup
+12.2 ps at SS, hold +27.4 ps at SS). The global router ended with an
overflow of 14 tracks on 13 gcell edges, all at the south edge's pins
(release 1.1: 8 tracks), and the detailed router with no violation. The
trunk is still over its plan budget of 310 ps by 5 to 14 ps, and the
partition's tree over its 245 ps by 20 ps; together they meet the target
with 5.7 ps to spare.

The partition's spread
----------------------

The partition's sinks spread over 62.2 ps against the plan's 60: its flops
arrive within 36 ps of each other, and the clock pins of ``u_victim.g_rf[3]``
7.5 ps before those of any other macro, 45.5 ps before the flops' mean,
where the tree hook aimed 35 ps on placement estimates. Four trials of the
partition alone, each judged with the lane top above it:

=========================================  ==========  ===========  ==============================
Trial                                      Spread      SRAM lead    Flat timing
=========================================  ==========  ===========  ==============================
Release 1.1 partition                      62.2 ps     25.8 to      passes
                                                       45.5 ps
Every macro aimed 30 ps before the mean    56.6 ps     20.9 to      func setup -12.9 ps at SS, 37
                                                       35.9 ps      AXI input endpoints
Feeds more than 3 ps before a macro's      62.1 ps     19.6 to      not run
aim refused                                            44.2 ps
ECO: a BUFx2 before the clock buffer of    45.2 ps     12.0 to      passes (func hold +4.9 ps
each macro over 40 ps early (5 macros)                 28.6 ps      at FF)
ECO: the same over 50 ps (``g_rf[3]``)     54.7 ps     25.9 to      passes (func hold +0.8 ps
                                                       37.9 ps      at FF)
=========================================  ==========  ===========  ==============================

The first two changed the tree hook, and so the tree and everything that
the flow built after it. The first placed hold buffers on AXI input paths
inside the partition (``axi5_bready`` to ``u_axi.u_b.count[1]``), and in
the second the hook's estimate missed the routed arrival by up to 10 ps,
so ``g_rf[3]`` again took an early feed. The ECO trials leave the routed
tree as it is and measure each macro on the ECO's own extraction, which
reads the leads about 10 ps larger than the flat clock report. The limit
of 50 ps delays only ``g_rf[3]`` and keeps the leads near the plan's 30 to
40 ps; the flow takes it (``ECO_MACRO_LEAD`` in the Makefile).

The far-memory inputs at the top
--------------------------------

The first ``make signoff`` with the lane (88530fc, partition of release
1.1) ended the partition's run with SIGNOFF PASS, but the top's ``slack``
failed on hold at FF in both modes::

    fail hold/func/FF: -0.006844 ns (at least 0), fm_rsp_data[134] to u_rsp_station7.beat_data[134]$_DFF_P_/D; 217 of 16527 endpoints miss, by 0.3849 ns in all

The top's ECO had read these paths met (worst hold +7.9 ps). Both
sessions count the far-memory inputs' hold from the register nearest the
mean clock arrival, but sign-off times the fast corner in a session of its
own, and the ECO both corners in one: sign-off counted from
``u_req_station4.g_skid.spare_inverted[164]`` at 365.9 ps, the ECO from
``u_rsp_station6.beat_channel[0]`` at 318.1 ps, and read the worst of these
paths 33 ps kinder. The run was stopped after that, and the partition's
macro clock change (a518ad8) and this fix went into the next one.

The top's ECO constraints (``constraints/dcc_top_eco.sdc``) now ask the
far-memory inputs for more hold, so that the ECO pads them. Each ps of a
hold buffer at FF costs about four at SS there. The first row is the first
``make signoff``; the others are the top built over the partition with the
macro clock change, judged by ``signoff run --only parasitics,slack``:

==========================  =========================  ==========================
ECO's extra hold on fm_*    Sign-off hold, FF          Sign-off setup, SS
==========================  =========================  ==========================
none                        -6.8 ps (217 endpoints)    met (first make signoff)
45 ps                       met                        -7.5 ps at 7 endpoints
                                                       (``fm_rsp_data[100]``)
41 ps                       +10.3 ps (func),           +0.1 ps (func, AXI inputs
                            +8.8 ps (shift)            into ``u_ch5``)
==========================  =========================  ==========================

With 41 ps the ECO added 438 cells. The closest setup paths are then AXI
inputs into the partitions, which the change does not touch.

Release build
-------------

The second ``make signoff``, from a clean clone of fbde65d, which holds
all three changes, ended SIGNOFF PASS at both levels, and every one of the
project's own checks passed (``release.rst``)::

    flat clock func slow: insertion 584.5 ps (at most 595), skew 62.2 ps (at most 100), earliest sink 522.3 ps
    flat clock budget func slow: block pin to partition pins 312.6 to 319.1 ps (at most 310, OVER), spread 6.5 ps (at most 20, within)
    flat clock budget func slow: partition insertion 265.4 ps (at most 245, OVER), partition skew 54.7 ps (at most 60, within)
    flat clock func fast: insertion 422.2 ps (at most 595), skew 51.9 ps (at most 100), earliest sink 370.3 ps
    flat setup func slow: WNS 0.5 ps, TNS 0.0 ps, endpoints failing 0
    flat hold func fast: WNS 11.3 ps, TNS 0.0 ps, endpoints failing 0

==========================================  ============  ============
Figure, SS unless named                     Release 1.1   Release 1.2
==========================================  ============  ============
Insertion                                   617.1 ps      584.5 ps
Block pin to the partition pins             337.6 to      312.6 to
                                            350.6 ps      319.1 ps
Partition pin to its latest sink            266.1 ps      265.4 ps
Spread within a partition                   62.2 ps       54.7 ps
Skew, all flops and SRAM pins               77.1 ps       62.2 ps
Insertion at FF                             454.2 ps      422.2 ps
Flat setup, func                            +11.3 ps      +0.5 ps
Flat hold at FF, func                       +5.1 ps       +11.3 ps
Top's sign-off setup and hold               +10.5 ps,     +0.1 ps,
                                            +2.1 ps       +8.8 ps
Top's static IR drop, VDD                   1.08%         1.26%
==========================================  ============  ============

The top was built again over the views of the partition with the macro
clock delay, so its layout differs from the first ``make signoff``'s; its
trunk reached the latest partition pin 4.8 ps sooner, and insertion is 4.8
ps below that run's 589.3 ps. The pictures in ``runs/``
(``dcc_top_route.png``, ``dcc_top_small.png``, ``dcc_top_lane.png``,
``dcc_channel_route.png`` and ``dcc_top_density.png``) were drawn from this
build's final DEFs by ``flow/dcc_top/picture.tcl``, ``scripts/picture.tcl``
and ``scripts/congestion_map.py``. The
global router ended with an overflow of 28 tracks at the south edge's
pins (release 1.1: 8), which the detailed router cleared. The setup
margins are thin: +0.1 ps in the top's sign-off on AXI inputs into
``u_ch5``, and +0.5 ps in flat timing on a far-memory input, whose hold
padding the top's ECO sizes.
