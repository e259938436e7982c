Clock levels and the fourth insertion attempt
=============================================

The release 1.1 build reaches its latest sink 617.1 ps after the block's
clock pin at SS, against a target of 595 ps. This record splits that delay
level by level on the release layout, and gives the fourth attempt to
shorten it, on the trunk's routing and on the partition's clock gates. No
trial met the target, so the release layout stays as it is.

How it was measured
-------------------

The level figures come from one timing session of the release build's flat
netlist with sign-off's SS parasitics of both levels, set up as
``scripts/flat_session.tcl`` sets up the flat checks, with the 5% OCV
derates then set to 1.0, and ``report_checks -format full_clock_expanded``
to two flops of ``u_ch5`` (the partition whose pin the trunk reaches last).
Without the derates the arrival at each pin is the nominal one; the flat
clock report, which takes the mean of the derated early and late arrivals,
reads the same sinks about 2% later (616.7 ps for the first flop below,
against 604.3 ps here).

Each trial was built in a scratch checkout with its own build folder, to
GDS with 8 threads. Its top was extracted by ``signoff run --only
parasitics``, and ``scripts/flat_clock.tcl`` was run on that and on the
release build's partition parasitics, since the trials left the partition
unchanged (its final DEF was byte-identical to the release's). The
partition trial was judged on the partition alone, with the flow's
extraction, by the arrival at every flop's clock pin.

Trunk
-----

Block pin to the pin of ``u_ch5``, nominal delays at SS. Every cell is
BUFx12f SLVT. The wire column is the net delay into the next cell.

====================================  =======  ==========  ==========  ============
Stage                                 Fanout   Wire (ps)   Cell (ps)   Arrival (ps)
====================================  =======  ==========  ==========  ============
Pin and entry buffer                  1        5.2         18.3        23.5
Climb of the west channel (corner)    1        13.3        21.0        57.8
Run east, repeater 1                  1        13.3        21.1        92.2
Run east, repeater 2                  1        13.8        21.2        127.2
Run east, repeater 3                  1        13.9        21.2        162.3
Root, two branches                    2        13.2        24.8        200.3
Half, repeater                        1        19.6        23.3        243.2
Half node, two branches               2        13.0        25.0        281.3
Node over partitions 4 and 5          4        20.4        28.0        329.7
Wire to the partition pin                      15.0                    344.6
====================================  =======  ==========  ==========  ============

Wire takes 141 ps of the trunk's 345 ps. A 112.6 um stage of the run east
takes 34.4 to 35.1 ps, where the test circuits of ``clock_budget.rst`` gave
28 ps for that length.
Sign-off's extraction reads one such stage (``clock_trunk_root_repeater1``)
at 2,046 ohm: its 112.6 um of 0.16 um M6 at the minimum width's 11.8 ohm/um
make 1,329 ohm, 6.7 um of M7 about 84 ohm, and its 46 V6 cuts the rest,
about 14 ohm each. The trunk runs in the middle of the north channel's
port-buffer strip, whose M2 rails meet every M7 strap (one each 5.3 um) in
a via stack, and the wide wire steps over each stack through two cuts.
The whole trunk has 1,028 V6 cuts.

Partition tree
--------------

Pin of ``u_ch5`` to two of its flops, nominal delays at SS. The first flop
(``u_mem.fill_data[183]``) is behind no clock gate and is the partition's
latest sink; the second (``u_hbm.g_rx[0].stored[108]``) is behind a gate.

============================  ================  =======  ==========  ==========  ==========
Level                         Cell              Fanout   Wire (ps)   Cell (ps)   From pin
============================  ================  =======  ==========  ==========  ==========
0, at the pin                 BUFx12f SLVT      1                    22.1        22.1
1, 77 um down                 BUFx12f SLVT      1        11.7        20.6        54.5
2, 78 um down, the middle     BUFx12f SLVT      3        14.6        26.3        95.4
3                             BUFx24 SLVT       6        4.8         31.6        131.8
4                             BUFx16f SLVT      11       20.0        35.0        186.8
5                             BUFx12f SLVT      9        5.1         26.9        218.7
Leaf                          BUFx16f SLVT      40       8.6         28.7        256.0
Flop                                                     3.7                     259.7
Gated path: 3                 BUFx16f SLVT      8        12.4        31.2        138.9
Gated path: 4                 BUFx12f SLVT      11       9.9         31.4        180.2
Gated path: leaf              BUFx12f SLVT      6        4.0         27.0        211.1
Gated path: clock gate        ICGx8DC SLVT      37       1.9         29.2        242.2
Gated path: flop                                         4.5                     246.7
============================  ================  =======  ==========  ==========  ==========

The tree builder made 278 buffers, 253 of them leaves, and paths of seven
or eight levels with the clock gate counted. The plan's tree has six
levels and the gate, with two or four branches a level; the built one has
the same depth on gated paths, but fans out six to eleven ways at levels 3
and 4 (38 to 48 fF each) and adds a fifth level on some ungated branches,
which are the latest. About a quarter of the flops (4,242 of 17,317, the
ring's included) are behind no gate, and they make the tail: the gated
path above ends 13.0 ps before the ungated one.

Trials
------

The first figure below is an estimate, not a layout: the release's SS
parasitics of the top with each trunk net's resistance lowered by 13.8 ohm
for every V6 cut that its route holds, which is what a trunk without steps
would read, timed by the flat clock script. It puts the trunk's steps at
about 39 ps of insertion.

==========================================  ==========================  ====================
Trial                                       Route                       Flat clock, SS
==========================================  ==========================  ====================
Release 1.1                                 1,028 V6 cuts on the trunk  pins 337.6 to 350.6
                                                                        ps, insertion 617.1
Estimate: release parasitics without the    no new layout               pins 304.7 to 313.0
cuts' resistance                                                        ps, insertion 578.0
A: trunk on the strip's lowest row, so      639 cuts; zigzags between   pins 364.8 to 375.2
that its runs can lie below the rails       the channel's long M6 nets  ps, insertion 648.5
B: A, each trunk net held to 1.1 times its  not judged (see below)      not run
spanning length
C: a lane without rails for the trunk in    911 cuts                    pins 351.6 to 361.2
the strip's middle, two rows cut away                                   ps, insertion 626.3
D: the same lane, four rows cut away        736 cuts                    pins 326.5 to 344.5
                                                                        ps, insertion 617.8
E: the same lane, six rows cut away         699 cuts                    pins 335.5 to 346.0
                                                                        ps, insertion 614.4
F: E, and nine tenths of the global         630 cuts, 0 router          pins 327.4 to 339.3
router's M6 capacity taken from the strip   violations                  ps, insertion 605.8
beside the lane
G: E, and all of that capacity taken        675 cuts; global route      pins 327.3 to 345.6
                                            overflow of 16 tracks       ps, insertion 615.9
Partition: gates with at most 24 flops      1,033 of 1,087 gates        not run; partition
sized down to ICGx4 SLVT (2.2 fF clock      resized                     alone max 270.4 ps
pin against 5.9 fF)                                                     against 264.9
==========================================  ==========================  ====================

Below the strip the channel has no rows, and so no rails and no via
stacks, but its M6 tracks next to the strip carry the north channel's long
nets (the ring clock's leaf net and others that run the channel's length:
1,200 to 1,900 um of M6 per half micron of height between y 299 and
300.5 um, against under 120 um between y 293 and 297 um). In trial A the
trunk was routed between them in short M6 pieces joined by M7 jumpers. The
net of ``clock_trunk_root_repeater2`` took 38.6 um of M7 and 76 cuts, and
22.6 fF against 13.1 fF, and the stage that it drives took 51.1 ps where it
had taken 33.4 ps (both read with the early derate).

Trial B was not judged. Its route stage ran again, but the ECO and final
stages did not, because the top's route stamp did not count the routing
hook that the trial changed; the stamp counts it since 4fc3267, and the
later trials rebuilt those stages.

In trials C to G the lane has no rail and no stack (the DEFs of C and G
show no M6 supply shape in it), and the trunk's buffers stand on the row next to it.
Wider lanes took cuts off the trunk and brought the partition pins up to
11 ps earlier, but the detailed router still laid most of each run on the
strip's rows beside the lane, where it steps over the stacks at every
strap (one run of trial F changes track at 369.6, 375.0, 380.3 and
385.7 um, each about 0.5 um west of a strap). Taking routing capacity from
those rows moved some runs into the lane (trial F), and taking all of it
moved fewer and left an overflow (trial G), so the router's choice of
track, not the room, decides. The figures of similar trials differ by up
to 10 ps for the same reason. The top's flops follow the partitions'
mean within 4.1 ps in every trial, and in all but C their latest flop sets
insertion, a few ps after the latest partition sink.

The smaller gates lightened the tree (the tree builder's own estimate of
the mean fell from 255.6 to 248.1 ps), but after routing their own delay
outweighed that: the partition's latest flop came 5.5 ps later, its mean
6.5 ps later, and the SRAM clock pins' lead grew to 62.6 ps.

Result
------

Insertion stays at 617.1 ps at SS (release 1.1), after four attempts: the
designed tree of the second pass, the budgets derived from the library,
longer trunk stages (``closure_third_pass.rst``) and this one. The best
trial (F, 605.8 ps) still misses, had no whole sign-off run, and is not
taken. What limits insertion is the trunk's wire as routed: the V6 cuts of
its steps over the strip's via stacks carry a third of each stage's
resistance and cost about 39 ps by the estimate above, and the router does
not keep the wide wire on a clear track even where one exists. A lane
without rails whose trunk runs are drawn on its tracks by script, rather
than left to the router, is the next step; the partition's tree, which
fans out wider than planned, is the other. Neither was tried, and the
trials' layouts were not kept.
