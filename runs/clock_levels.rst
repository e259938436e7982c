Clock levels and the fourth insertion attempt
=============================================

The release 1.1 build reaches its latest sink 617.1 ps after the block's
clock pin at SS, against a target of 595 ps. This record splits that delay
level by level on the release layout, and gives the fourth attempt to
shorten it, on the trunk's routing and on the partition's clock gates. No
trial improved insertion, so the release layout stays as it is.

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

==========================================  ==========================  ====================
Trial                                       Result                      Flat clock, SS
==========================================  ==========================  ====================
Release 1.1                                 1,028 V6 cuts on the trunk  pins 337.6 to 350.6
                                                                        ps, insertion 617.1
Trunk on the strip's lowest row, so that    639 V6 cuts; the trunk      pins 364.8 to 375.2
its runs can lie below the rails            zigzags between the         ps, insertion 648.5
                                            channel's long M6 nets
Same, each trunk net held to 1.1 times      route unchanged             not run (same route)
its spanning length
Trunk in the strip's middle, with the two   911 V6 cuts; the wire       pins 351.6 to 361.2
rows on either side of its rail cut away    leaves the lane at every    ps, insertion 626.3
                                            strap; the top ECO's own
                                            reading falls from -33.8
                                            to -51.5 ps setup and from
                                            +7.1 to -4.1 ps hold
Partition: gates with at most 24 flops      1,033 of 1,087 gates        not run; partition
sized down to ICGx4 SLVT (2.2 fF clock      resized                     alone max 270.4 ps
pin against 5.9 fF)                                                     against 264.9
==========================================  ==========================  ====================

Below the strip the channel has no rows, and so no rails and no via
stacks, but its M6 tracks next to the strip carry the north channel's long
nets (the ring clock's leaf net and others that run the channel's length:
1,200 to 1,900 um of M6 per half micron of height between y 299 and
300.5 um, against under 120 um between y 293 and 297 um). The trunk was
routed between them in short M6 pieces joined by M7 jumpers. The net of
``clock_trunk_root_repeater2`` took 38.6 um of M7 and 76 cuts, and 22.6 fF
against 13.1 fF, and the stage that it drives took 51.1 ps where it had
taken 33.4 ps (both read with the early derate). In the last trunk trial the lane had no rail and no stack (the
DEF shows no M6 supply shape between y 301.59 and 302.13 um), yet the
router still moved the wide wire up and down by up to 2 um at every
strap, through M7 jumpers beside each strap, and added cuts. Holding each
trunk net to its spanning length changed nothing, since the zigzag adds
cuts, not length.

The smaller gates lightened the tree (the tree builder's own estimate of
the mean fell from 255.6 to 248.1 ps), but after routing their own delay
outweighed that: the partition's latest flop came 5.5 ps later, its mean
6.5 ps later, and the SRAM clock pins' lead grew to 62.6 ps.

Result
------

Insertion stays at 617.1 ps at SS (release 1.1), after four attempts: the
designed tree of the second pass, the budgets derived from the library,
longer trunk stages (``closure_third_pass.rst``) and this one. What limits
it is the trunk's wire as routed (a third of each stage's resistance is in
the cuts of its steps, and the router gives the wide wire no straight
track) and a partition tree that fans out wider than planned. A trunk that
is drawn by script on a reserved track, rather than routed, and a
partition tree built level by level to the plan's branching were not
tried. The trials' layouts were not kept and had no whole sign-off run.
