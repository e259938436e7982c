Top level through placement
===========================

The top was synthesized with the partitions as black boxes, floorplanned,
given its power grid, placed timing-driven on the partition's abstract and
slow timing view, timed in func mode at SS and FF, and routed globally to
read the congestion of its channels. The partition's abstract and views were
written from the partition's placed DEF of the same commit, with ideal
clocks. The commands were ``make top-place top-timing top-route
top-picture`` at commit f57b85b, on 8 threads.

Results
-------

====================================  ==================  ==================
Figure                                First run           Second run
====================================  ==================  ==================
Partition outline                     72 x 383.4 um       94.608 x 280.26 um
Block outline                         731.5 x 407.2 um    912.4 x 304.0 um
                                      (1.8:1)             (3.0:1)
Top's own cells at synthesis          20,215              15,241
Placed cells, port buffers included   43,183              37,757 (11,770 port
                                                          buffers)
Worst setup slack, func, SS           -1,746.7 ps         -57.9 ps
Failing endpoints, func, SS           539                 1
Worst setup slack, func, FF           -660.5 ps           +151.1 ps
Worst hold slack, SS and FF           +9.8 and +1.9 ps    +10.1 and +2.0 ps
Global-route overflow                 23,086 tracks       15,449 tracks
Floorplan check                       passed              passed
====================================  ==================  ==================

Between the runs the partition was widened for the 3:1 outline, every
station and the far-memory port got a reset synchronizer of its own, the
reset ports were bounded by four core cycles and one ring cycle, and the
flow's constraints timed ``scan_en`` by the shift period.

Timing
------

Most of the first run's misses came from the single core-reset synchronizer
in the west channel, which had to reach ready gates up to 730 um away in one
cycle, and from ``scan_en``, whose tree across the block was timed against
the core clock in the flow::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_req_station7.out_inverted[97]$_DFF_P_
     2534.5   data arrival time
    -1688.2   slack (VIOLATED)

The one miss left is ``fm_rsp_ready``, whose gate is placed away from its
pin on the east edge (-57.9 ps against the 520 ps budget). It is left to
the clock-tree and repair stages.

Congestion
----------

Global route still overflows, almost all of it on horizontal tracks of the
north and south channels under and over the partitions. The keep-out gap is
clear (3 tracks).

==============  ===========  ==========  ========
Band            Direction    Overflow    Cells
==============  ===========  ==========  ========
South channel   Horizontal   7,691       2,621
South strip     Horizontal   4,738       1,644
North channel   Horizontal   1,482       642
North strip     Horizontal   743         352
Others          Both         795         640
==============  ===========  ==========  ========

The eastbound chain, the partitions' links fanning out to the station
registers and the port buffers' strip share 11.88 um of height. Ordering
the station registers under their link pins, or giving the strip's port
buffers to the partitions' own edge, are the next steps; the channels
cannot grow past 12 um.

What was not checked
--------------------

No clock tree, scan stitching of the top's own flops, detailed routing,
IR drop or equivalence of the top was run. The partition's views come from
a placed, unrouted partition with ideal clocks, so every timing figure here
is an estimate.
