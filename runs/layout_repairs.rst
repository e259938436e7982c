Release 1.4 layouts: the partition's global route and the top's input setup
============================================================================

Release 1.4 builds both levels from the RTL with the pairing switch folded
in and the repairs of commit 085b718 (the sweep on a running channel, the
write rate and STATUS during a core reset). Two steps of the flow changed on
the way, each judged on the run that showed the fault, then confirmed in the
release build from a clean clone (``release.rst``).

Partition: global route short of tracks
---------------------------------------

The first build of the folded RTL (06f380c, without the repairs) stopped in
the partition's global route::

    [INFO GRT-9038] Overflow: 5847 tracks on 5016 gcell edges, 2 edges short of tracks.
    [WARNING GRT-1285] 2867 nets must cross the edge of the area from (0.0, 0.0) to
      (94.6, 186.4) um, but at these settings the router counts 2491 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report's boxes lie in one band at y 176 to 192 um across the
whole width, at the south edge of the staging stack (x 0 to 33.25 um, y
186.2 to 280.3 um), which blocks M3 and M4 there. Every net from the
north-east (AXI interface, staging table, R path) to the rest crosses that
line, and only M5 crosses it over the stack. Release 1.2's netlist,
laid out again on this machine from d34dd6a, passed the same line with 591
tracks of adjusted overflow and no edge short of real tracks, so the
floorplan had little margin: the synthesis of the folded RTL, 316 cells
smaller, placed fewer cells north of the line and raised the wire demand on
M3 and M5 by 11%.

The platform keeps 25% of every layer in reserve for the detailed router.
Two reserves were tried on the same placed and clocked database, each
through global and detailed routing:

====================================  ==============  ===============  ==============
Reserve                               Adjusted        Edges short of   Detailed
                                      overflow        real tracks      router
====================================  ==============  ===============  ==============
25% on M2 to M6 (platform)            5,829 tracks    2                not reached
15% on M2 to M6                       988 tracks      0                0 violations
10% on M3 and M5, 25% on M2, M4, M6   128 tracks      0                0 violations
====================================  ==============  ===============  ==============

The vertical layers carry the crossing, so the third was taken
(``flow/dcc_channel/route_layers.tcl``, 277100c). Global routing took 48 s
and detailed routing under 2 minutes on 4 threads. With the repaired RTL
(55,076 cells at synthesis) the partition's global route ends with 184
tracks of adjusted overflow, none short, and the detailed router with 0
violations.

Top: AXI inputs short of setup after the hold repair
----------------------------------------------------

With the repaired partition the top's sign-off slack check failed at SS::

    fail setup/func/SS: -0.015647 ns (at least 0), axi1_awaddr[41] to u_ch1/axi_awaddr[41];
      67 of 16489 endpoints miss, by 0.337 ns in all

Each failing path runs from a north-edge AXI pin through two hold buffers of
the regular threshold (26.6 and 33.7 ps at SS) and the port buffer into the
partition. The ECO stage had put the hold buffers in while timing both
corners in one session. Sign-off, which times the fast corner alone, read
+34.3 ps of hold on ``axi1_awaddr[41]`` and +27.4 ps on ``axi2_arvalid`` at
FF, so the padding was more than hold needs.

The top's ECO stage now ends with ``flow/dcc_top/faster_paths.tcl``
(a1cd45b, then f68b69f). A session of the slow corner names the top's
combinational cells of the regular threshold on every path within 25 ps of
its setup limit, since this session reads setup about 11 ps kinder than
sign-off (-4.6 ps for sign-off's -15.6 ps). A session of the fast corner in
each mode keeps those through which every path holds 15 ps of hold, and the
last session swaps them to SLVT, whose cells share their layout with the
regular ones, so no wire changes.

The first version named only hold buffers and judged hold only at the slow
paths' own endpoints. On the partition of 085b718:

========================================  ===========  ============  ===========
Top, sign-off ``slack``                   Setup (SS)   Hold (FF)     Cells
                                                                     moved
========================================  ===========  ============  ===========
After the ECO stage                       -15.6 ps     +7.2 ps       0
Named hold buffers to SLVT                +6.3 ps      +2.8 ps       716
The same, far-memory inputs left out      -3.7 ps      +7.2 ps       543
========================================  ===========  ============  ===========

With the partition of e3f475c (one more term in the sweep's hold), the
first version left ``fm_rsp_write`` 3.8 ps short on a path into the
far-memory port's clock gate enable that holds no hold buffer, so the
second names every regular combinational cell and judges hold on every
path through it:

========================================  ===========  ============  ===========
Top, sign-off ``slack``                   Setup (SS)   Hold (FF)     Cells
                                                                     moved
========================================  ===========  ============  ===========
Named hold buffers to SLVT                -3.8 ps      +5.2 ps       457
Every named cell, hold on all paths       +12.3 ps     +1.8 ps       643
The same, far-memory paths asked 33 ps    -3.8 ps      +3.7 ps       293
more hold
========================================  ===========  ============  ===========

The far-memory inputs have the narrowest window, and sign-off reads their
hold some 13 ps or more worse than this session: ``fm_rsp_data[20]`` keeps
+1.8 ps at FF with cells that this session read at 15 ps or more. The
second row was taken. The figures come from ``signoff run --only
slack,electrical`` on the build in the working tree; the release build
repeats them (``release.rst``).
