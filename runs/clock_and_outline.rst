Release 1.5 layouts: SRAM clock feeds, the partition outline and the trunk's climb
==================================================================================

Release 1.4 met timing at both levels but missed two of the project's own
checks: the flat clock report read 598.8 ps of insertion at SS against
595 ps, and the partition's floorplan was 55.1% full against 54% (window
53 to 55%). CI's placed-setup gate on the partition also read -85.6 ps
against -47 ps. This record gives the cause of each miss, the trials on
the way and the changes that followed. The release build that confirms
them is in ``release.rst``.

How the trials were run
-----------------------

Each trial ran in a scratch clone with its own build folder, starting
from release 1.4's build of b37089d at the stage that the change touched.
The partition flow of the trials ran with 4 threads, the top's with 8; the
release build runs both with 8, so its figures differ slightly. Flat
clock figures marked as estimates come from ``scripts/flat_clock.tcl``
with ``FLAT_ESTIMATED=1``: release 1.4's sign-off parasitics of the top and
the flow's own extraction of the trial partition. On release 1.4 that
estimate read the partition 1.3 ps earlier than sign-off's extraction
(597.5 ps against 598.8 ps). Other figures come from ``signoff run --only
slack,electrical`` and ``make own-flat_clock`` on the trial's build.

The partition's late flops
--------------------------

In release 1.4's build the flops of ``u_ch5`` came 220 to 255 ps after its
clock pin, with a second group of about 1,050 flops at 260 to 280 ps
(flow extraction, SS, no derates). The latest of them
(``u_mem.fill_data[212]``) hangs behind ``clkbuf_3_1_0_core_clk``::

    10   91.0   58.3   43.6  132.6 ^ clkbuf_3_1_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
     1    4.1   18.2   76.3  208.9 ^ clkbuf_4_14__f_core_clk/Y (BUFx12f_ASAP7_75t_SL)
     7   50.6   56.2   29.8  238.6 ^ clkbuf_leaf_80_core_clk/Y (BUFx12f_ASAP7_75t_SL)
    32   26.8   32.8   44.8  283.5 ^ clkbuf_leaf_232_core_clk/Y (BUFx12f_ASAP7_75t_SL)

That level-3 net, at (44.7, 128.8) um, also fed three of the six SRAM clock
buffers, which the tree hook hangs on the built tree: one at (34.4, 232.2)
um, 104 um away, and two on the victim stack 43 and 69 um away. Their
wires made up about 40 of the net's 91 fF, and ``clkbuf_4_14__f``, on the
way to the farthest of them, came 31 ps after its sibling ``clkbuf_4_11__f``.
Another level-3 net carried two more macro feeds.

The hook now places a feed buffer (BUFx12f SLVT) beside the driver of the
net that it picks, and the feed drives the long wire to the macro's clock
buffer, so the tree net sees one pin (``flow/dcc_channel/cts_after.tcl``).
The hook's first guess counts 20 ps more for the feed, and its five rounds
correct each macro's aim as before. On release 1.4's placement (trial A):

==========================================  ===============  ===============
``u_ch5``, flow extraction, SS              Release 1.4      Trial A
==========================================  ===============  ===============
Partition pin to its latest flop            278.4 ps         262.5 ps
Spread of its sinks, SRAM pins included     70.9 ps          61.6 ps
SRAM pins ahead of the flops' mean          14.2 to 38.5 ps  25.6 to 43.1 ps
Flat insertion (estimate)                   597.5 ps         581.6 ps
==========================================  ===============  ===============

The macros now come earlier than the hook aims, and the ECO stage delays
the five that lead the flops' mean by more than 50 ps, as it was built to.

The outline
-----------

The repaired RTL synthesizes to 55,290 cells, and at the floorplan its
cells with their scan flops, taps and macros take 14,621 um2. At 54% that
needs 27,076 um2. The width stays at 94.608 um, which the top's channels,
tracks and 3:1 shape rest on, and the height grows from 1,038 to 1,060
rows, 286.2 um (27,077 um2, under the 27,300 um2 limit). Trial B ran the
partition from synthesis with both changes:

==========================================  ===============  ===============
Partition                                   Release 1.4      Trial B
==========================================  ===============  ===============
Utilization at the floorplan                55.1%            54.0%
Placed setup, CI's gate at -47 ps           -85.6 ps         -10.0 ps
Partition pin to its latest flop (flow)     278.4 ps         265.2 ps
Sign-off ``slack``, setup at SS             +21.9 ps         +15.5 ps
Sign-off ``slack``, hold at FF              +9.6 ps          +10.0 ps
Global route, adjusted overflow             32 tracks        42 tracks
Detailed router violations                  0                0
==========================================  ===============  ===============

The placed setup misses had come from five ``axi_rdata`` outputs whose
drivers, INVx1 cells of the read register, stood 80 to 137 um from the port
buffers at the pins; with more room, placement put them nearer.

The trunk's climb
-----------------

The top takes its height from the partition's, so the climb of the west
channel from the clock pin at the middle of the west edge to the trunk's
height in the north channel grew from 149.9 to 152.8 um, past the 150 um
that the trunk's repeater rule allows a stage. The trunk got a 31st buffer,
and every sink of the block moved 12 ps later (sign-off parasitics, SS):

==========================================  ===============  ===============
Flat clock, SS                              Trial B,         Trial B, one
                                            climb of two     stage up to
                                            stages           160 um
==========================================  ===============  ===============
Block pin to the partition pins             324.8 to         315.3 to
                                            331.3 ps         320.6 ps
Partition pin to its latest sink            268.3 ps         268.2 ps
Insertion                                   599.6 ps         590.3 ps
Skew                                        65.4 ps          65.4 ps
==========================================  ===============  ===============

The climb now takes no repeater up to 160 um
(``flow/dcc_top/clock_trunk.tcl``). By ``scripts/clock_wire_delay.tcl`` at
SS a BUFx12f SLVT stage on double-width M7 ends with a 50.3 ps slew at 150
um and 62.3 ps at 175 um, so a 160 um stage stays within about 56 ps; the
rest of the trunk keeps 150 um.

The top's sign-off slack on the taller block
--------------------------------------------

The top's ``slack`` check then failed twice::

    fail hold/func/FF: -0.000165 ns (at least 0), fm_rsp_data[72] to u_rsp_station7.beat_data[72]$_DFF_P_/D
    fail output_setup/shift/SS: -0.17234 ns (at least 0), scan_lockup_3/Q to scan_out[3]

Chain 3's tail ends in the middle of the block, and its last wire runs
back to the scan outputs on the west edge. The slew repair had buffered it
with 65 BUFx2 cells, 2.0 ns in all, and no step of the flow repairs setup
in ``shift``, the only mode that times the scan outputs. In release 1.4 the
scan outputs held +206 to +1,184 ps there (``scan_out[3]`` +492 ps), so
their slack had rested on how the slew repair happened to buffer these
wires. The ECO's second session, which reads the shift mode's
constraints, now repairs setup after hold (``flow/eco.tcl``): it read
-231.2 ps before and +14.6 ps after. The far-memory inputs' hold padding
in the ECO went from 41 to 46 ps (``constraints/dcc_top_eco.sdc``).

The router then left two spacing faults on the north edge::

    violation type: Metal Spacing
        srcs: net:axi6_wdata[216] net:VSS
        bbox = (748.1040, 309.9330) - (748.1700, 309.9600) on Layer M5

The rail on the die edge meets each M7 strap in a via stack whose M5 fill
reaches the edge, and the partition's pin placement, which the block's
AXI pins follow, had put these two pins 66 nm from one. The floorplan now
removes every stack on the north and south edge rails whose fill comes
within 0.1 um of a pin on the same layer (``flow/dcc_top/supply_pins.tcl``,
30 stacks); the router reports no violation after it. On that layout
sign-off read ``fm_rsp_valid`` 9.5 ps short of hold in ``shift`` at FF,
where the ECO's shift session, without padding, had met it. The shift
session now reads the ECO targets too, and pads the far-memory inputs for
20 ps in that mode.

A release build of e175b34, which had neither of these two changes, met
the top's own ``slack`` check (+18.4 ps, +1.4 ps) but not flat timing::

    flat setup func slow: WNS -1.7 ps, TNS -1.7 ps, endpoints failing 1

on ``u_fm_port.upper_pending`` to ``fm_rsp_ready``, which the top's own
timing met by 18.4 ps or more. The ECO asks the far-memory outputs for 20
ps more since then; on the layout of the two changes above that made no
difference in the figures below, and it is kept for the reason given in
the constraints. The build was stopped after the partition's sign-off.

=============================================  ===========  ===========  ===========  ===========
Top                                            Sign-off     Sign-off     Flat setup   Flat hold
                                               setup        hold         (func, SS)   (func, FF)
=============================================  ===========  ===========  ===========  ===========
Release 1.4                                    +12.3 ps     +1.8 ps      +11.7 ps     +9.7 ps
Trial B, climb of two stages                   +14.5 ps     +2.3 ps      not run      not run
Trial B, one-stage climb                       -172.3 ps    -0.2 ps      not run      not run
                                               (shift)
The same, shift setup repaired, 46 ps pad      +18.4 ps     +1.4 ps      -1.7 ps      +10.8 ps
(build of e175b34)
The same, edge stacks removed                  not kept     -9.5 ps      not run      not run
                                                            (shift)
The same, 20 ps pad in shift                   +8.1 ps      +0.7 ps      +0.5 ps      +10.6 ps
=============================================  ===========  ===========  ===========  ===========

The first release build of this change, at 8066470, stopped in the
partition's ``parasitics`` check::

    fail SS: 6 of 71182 loaded nets have no or partial parasitics (unrouted or open?): macro_clock_feed_0, ...

The feed buffers and their nets had the same names, and the extraction
mapped both to one SPEF name; the nets are named apart since e175b34.

The partition's pin windows
---------------------------

The whole sign-off run of the release build of 5d299dc passed the
partition and every check of the top but one::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: _08788_ to _09081_

Both nets end on chain pins of ``u_ch7``'s east edge. The partition's
abstract blocks M6 over its whole area but for a window around each edge
pin, 0.08 um wider than the pin on either side, and the chain pins stand
0.192 um apart, so the windows met and left the 0.3 um band along the edge
open between pins. ``_09081_`` dropped from M7 through a VIA67 onto M6 at
y 51.704 um, between two pins, where the partition's own route of
``mem_req_data[23]`` has a VIA56 and M6 at the same height. Eight top nets
had M6 or a VIA67 off a pin track inside a partition's band; only this one
met partition metal. With 0.072 um of room, the spacing that M6 asks from
a wide shape, 16 nm of blockage stays between the windows
(``flow/dcc_top/pin_windows.py``); the top then has no M6 off a pin track
in any band, and sign-off's ``lvs`` and ``routing`` pass on it.

On that layout the top's ``slack`` check read ``fm_rsp_data[175]`` 1.3 ps
short of hold at FF (10 endpoints), and with 52 ps of padding in the func
ECO it reads +14.9 ps of setup and +2.2 ps of hold. The slowest paths step
then stopped on a hold buffer that no path in ``shift`` passes through,
which it now keeps (``flow/dcc_top/faster_paths.tcl``).

Flat timing of that layout misses by 2.0 ps at SS::

    flat setup func slow: WNS -2.0 ps, TNS -2.6 ps, endpoints failing 2

on ``fm_req_data[14]`` and ``fm_req_data[365]``. Each of these paths holds
four hold buffers of the regular threshold (170 ps at SS) that the ECO put
in for the outputs' hold. The top's own timing reads them at more than 25
ps, so the slowest paths step does not take them. Asking the far-memory
outputs for 40 ps instead of 20 in the ECO left them at -2.2 ps and was
not taken.

=============================================  ===========  ===========  ===========  ===========
Top, narrowed pin windows                      Sign-off     Sign-off     Flat setup   Flat hold
                                               setup        hold         (func, SS)   (func, FF)
=============================================  ===========  ===========  ===========  ===========
46 ps pad                                      not kept     -1.3 ps      not run      not run
52 ps pad (ae2f17a)                            +14.9 ps     +2.2 ps      -2.0 ps      +11.9 ps
52 ps pad, outputs asked for 40 ps             +14.2 ps     +1.3 ps      -2.2 ps      +11.9 ps
=============================================  ===========  ===========  ===========  ===========

The four hold buffers on each of those outputs came from the repair after
the tree, not from the ECO. A session of the func constraints at FF alone,
as sign-off times them, read every far-memory output at +60.5 ps of hold
or more (``fm_req_data[14]`` at +118.9 ps with its four buffers). Both
repairs now ease the outputs' hold by 40 ps (``flow/dcc_top/cts_after.tcl``
and ``constraints/dcc_top_eco.sdc``, 5d4e503):

=============================================  ===========  ===========  ===========  ===========
Top, far-memory outputs' hold eased by 40 ps   Sign-off     Sign-off     Flat setup   Flat hold
                                               setup        hold         (func, SS)   (func, FF)
=============================================  ===========  ===========  ===========  ===========
Scratch build of 5d4e503                       +18.9 ps     +2.0 ps      +17.2 ps     +1.7 ps
=============================================  ===========  ===========  ===========  ===========

Flat hold is now closest on the far-memory outputs themselves
(``fm_req_data[75]``, +1.7 ps at FF in both modes). The trunk's routes
changed with the repair, and the flat clock report reads 591.7 ps of
insertion at SS (the partition pins at 318.1 to 323.3 ps), 427.0 ps at FF,
and skew 64.1 ps and 48.5 ps.

The pictures in ``runs/`` are now drawn from these layouts:
all of them from the scratch build of ae2f17a, whose partition is the
release build's of 5d299dc, by ``make picture``, ``make top-picture``,
``make top-route-picture``, ``make top-density`` and
``scripts/picture.tcl`` on the partition's final DEF.

What was not checked
--------------------

The trials had no whole sign-off run; the release build of f162b41,
whose layouts equal the last scratch builds, has one (``release.rst``).
The far-memory ports keep the
narrowest margins at the top. The repairs' sessions load both corners at once, and the
port budgets' reference register that they choose lies tens of ps from the
one that sign-off chooses in a session of one corner, so the far-memory
inputs are padded and the outputs eased by figures read from sign-off's
runs. Choosing that register per corner in the repairs, which would remove
both figures, was not tried.
