Top level to GDS
================

The top was taken through its clock trunk and trees, routing and GDS with
``make top-final``, on the abstract and the three timing views of the routed
partition, and judged by the whole sign-off run, ``signoff run
signoff/dcc_top.toml --record``. The flat figures come from
``scripts/flat_timing.tcl`` and ``scripts/flat_clock.tcl`` on the netlists
and extracted parasitics of both levels' whole runs.

.. image:: dcc_top_route.png
   :width: 600

Clock
-----

The trunk enters at the middle of the west edge, climbs the west channel
and splits into a balanced tree in the north channel whose four last nodes
stand over the channels between partitions 0 and 1, 2 and 3, 4 and 5, and
6 and 7. Each last node drives its two partitions' clock pins, a flop tap
at the head of its channel and, by a run down the channel, a flop tap at
its foot. The tree builder then builds the trees below the eight flop taps
and below the top's clock gates.

The first build left the top's flops far from the partitions': the tree
builder balanced the gates' clock pins against the flops beside them and
then built the trees behind the gates on their own, so the flops of one
station were 130 ps apart at FF and whole stations ran up to 143 ps late.
With flop taps at both ends of each channel, the post-tree step delays each
tap until its latest group of flops meets the partitions' published latency
(298 ps past their pins), and then each clock gate, and each leaf of flops
behind no gate, that still comes early. It keeps the best count of each
chain over several rounds, and learns from each round the delay that one
buffer of that chain adds::

    Partition clock pins: 344.8 to 351.1 ps
    Clock groups of the top: 54, 271 delay buffers,
        group means -10.7 to +8.9 ps from their aim

The flat clock report of the final layouts:

============================================  ==============  ==============  ===============
Figure                                        SS              FF              Target or plan
============================================  ==============  ==============  ===============
Insertion from the block pin                  691.4 ps        497.8 ps        at most 595 ps
Skew, 144,561 core flops and 80 SRAM pins     83.9 ps         56.8 ps         at most 100 ps
Block pin to partition pins                   369.1 to 386.3  282.5 to 297.9  at most 330 ps
Partition pin to its sinks                    304 ps          200 ps          at most 230 ps
Spread inside a partition                     65.4 ps         40.7 ps         at most 60 ps
SRAM clock lead on the partition's flops      22.1 to 38.4    -1.0 to 24.5    30 to 40 ps
Top flops against the partitions' sinks       -5.8 ps         -8.1 ps         within 20 ps
============================================  ==============  ==============  ===============

Skew meets its target, insertion misses it at SS by 96 ps: both the trunk
(eight SLVT stages and about 1,000 um of wire) and the partition's tree of
eight to ten levels are longer than the plan allowed.

Routing
-------

The abstract that the partition's views were written with blocked every
layer over the whole partition, its edge pins included, and the router found
no access to any of them (15,624 pins). Windows are now cut into the
blockage over each pin, the spacing of M3 wide on that layer and two tracks
wide on M5, where lone pins in narrower windows still had no access.

Global routing overflows in the north and south channels, worst at their
east ends, where the chains turn into the east channel beside the
far-memory port (151% of capacity at 885.8, 290.7 um), and the repair after
global routing found no room in the channels' rows (DPL-0036, 844 sites
short), so it is left out. The flow goes on past the overflow, and the
detailed router ends with 5,402 violations::

    Violations left: 1080 Lef58EolKeepOut on M2, 1028 Lef58EolKeepOut on M4,
    542 Lef58SpacingEndOfLine on M2, 516 Short on M2, 424 Short on M4,
    395 Short on M6, 357 Lef58SpacingEndOfLine on M4, 155 Cut Spacing on V3.

The layout is carried on to its GDS and judged as it is; the channels'
horizontal capacity is the main open item of the top.

Sign-off
--------

The whole run's open checks, with their figures::

    OPEN  slack   fail setup/func/SS: -0.030374 ns, fm_req_ready to
                  u_fm_port.request_valid; 21 of 14894 endpoints miss
                  fail min_period/func/SS: -0.048271 ns, u_ch0/core_clk
                  fail hold/func/FF: -0.009344 ns, axi6_rready to u_ch6/axi_rready;
                  13 of 14950 endpoints miss
    OPEN  electrical  slew/func/SS: 48 pins over; worst rebuffer12012/A 0.6125 ns,
                  u_ch7/scan_out[7] 0.611 ns (at most 0.32)
    OPEN  lvs     380 shorts, 2 of 52316 nets open

The whole run took 2 hours 31 minutes on 4 jobs (16.6 GB), most of it in
DRC on the sampled windows of the block, and ends ``SIGNOFF FAIL`` only on
pending rows of checks that now pass; its open checks are crossings,
routing, drc, lvs, parasitics, slack, electrical and levels. DRC finds the
channels' crowding again, and three bends of M6 in the west channel::

    OPEN  drc   rule/M4.S.2: 636 of 'Min. horizontal spacing between M4 : 40nm'
                at (894.12, 302.56) and 635 more
                rule/M5.S.2: 90, rule/M2.S.6: 1, rule/M3.S.6: 2
                rule/M6.AUX.3: 3 of 'M6 may not bend' at (14.44, 203.46) and 2 more
    OPEN  levels  dcc_channel: no run of its own has judged this GDS

The top's crossing entries were written after this run started, so its
crossings check still lists the resets and scan inputs.

The minimum period is that of the partition's view at its clock pin, and
was not traced further into the partition. The late inputs are far-memory
and AXI ports whose paths run through the channels' detours, and the slew
misses are long chain hops from the partitions' lockup latches, which the
skipped repair after global routing did not buffer. The shorts and opens
are the router's violations above.

Static IR drop of the top's grid, as sign-off measures it at the top,
is 0.67% on VDD and 0.76% on VSS, against the top's share
of 1.5%; with the partition's 0.48% and 0.47% the rails drop 1.15% and
1.23%, inside the specification's 3%.

Flat timing
-----------

========================  ==================  ==================
Mode and corner           Setup               Hold
========================  ==================  ==================
func, SS                  -39.7 ps (112)      +28.4 ps
func, FF                  +61.8 ps            -4.8 ps (4)
shift, SS                 +673.4 ps           +26.0 ps
shift, FF                 +821.8 ps           -4.8 ps (4)
========================  ==================  ==================

The worst setup path enters at ``fm_req_ready`` and ends at a far-memory
port register whose clock arrives 89 ps before the flat mean that the port
budget counts from. Two nets of the top read without parasitics, because
the router left them open, so every flat run is failed on them too.

Hold buffers
------------

==================================  ==============  ==============
Endpoints                           Partition       Top
==================================  ==============  ==============
SRAM inputs                         1 (1 buffer)    none
Link input registers                448 (1,752)     none
Scan inputs                         252 (286)       363 endpoints
Other registers                     585 (681)       3,075 endpoints
==================================  ==============  ==============

Clocking the SRAMs ahead of their flops left one hold buffer on their 1,104
inputs. The input registers of the 256-bit and 288-bit links take 1,752,
about four each, since their port budget starts at the mean clock arrival
and the registers at the north and south edges are clocked later than that.
Their cause is not fixed yet; an earlier clock on those registers, as on
the SRAMs, would remove most of them. Hold buffers are 2.15% of the flat
cell area.
