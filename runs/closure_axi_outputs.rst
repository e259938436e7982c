Flat setup at the AXI outputs
=============================

The release build of a64a5bd (``release.rst``) passed sign-off at both
levels, but flat setup at SS missed by 1.7 ps at ``axi6_rdata[80]`` and by
1.0 ps at ``axi7_rdata[80]``. Each path runs from the AXI read register
inside the partition, through four stages of wire across the partition and
the top's port buffer, to the block pin. The same output read +24.0 ps in
the partition's own run, +0.4 ps in the partition's ECO (the flow's
constraints) and +53.6 ps in the top's own run. This record gives the
three trials that followed and the whole run of the fix. Trials ran with
8 threads in a scratch checkout with an empty build folder, and each was
judged by the ECO's own reports, by ``signoff run --only slack,electrical``
of the top and by the flat scripts on the sign-off parasitics.

Trials
------

=================================  =====================================  ==========================
Trial                              Levels                                 Flat, func, SS
=================================  =====================================  ==========================
Release build (a64a5bd)            partition +24.0 ps, top +2.7 ps setup  setup -1.7 ps (2)
                                   and +2.9 ps hold (whole runs)
Partition ECO, setup margin 15 ps  partition ECO worst +14.9 ps; the      not run
on every endpoint                  top's ECO left hold at -2.6 ps (FF)
                                   on AXI inputs of ``u_ch0``, ``u_ch2``
Partition ECO aims the AXI         partition +35.2 ps and +10.2 ps        setup -13.5 ps (26), hold
outputs alone 15 ps inside their   (whole run); top ECO +3.7 ps setup     met
budget (3db2c0c)                   and +7.1 ps hold
Same, and the top's ECO aims the   top +10.5 ps setup and +2.1 ps hold    setup +11.3 ps, hold met
AXI outputs 60 ps inside their     (slack run)
budget (6feefc1)
=================================  =====================================  ==========================

The margin on every endpoint also sped up the partition's AXI input paths,
which took hold margin from the top's AXI inputs at FF, so that trial
stopped before sign-off. Aiming only the outputs left the inputs as they
were (``constraints/dcc_channel_eco.sdc``).

With the partition's outputs faster, flat setup got worse. The top's port
buffer on ``axi6_rdata[88]`` had become a BUFx2 RVT (81.4 ps at SS, where a
BUFx2 SLVT had taken 56.1 ps), because the top's own timing read 40.9 ps of
slack on that output and its repair saw no reason to use a faster cell.
The flat run read the same output at -13.5 ps. On the 20 worst flat
outputs the two analyses differ by 52 to 56 ps:

================  ==========  ===============
Output            Flat (ps)   Top alone (ps)
================  ==========  ===============
axi6_rdata[88]    -13.5       +40.9
axi6_rdata[91]    -12.1       +42.1
axi6_rdata[71]    -11.1       +43.0
axi7_rdata[83]    -9.6        +44.2
axi7_rdata[4]     -8.7        +47.6
axi6_rdata[0]     -3.3        +48.5
================  ==========  ===============

A timing session of the top alone, on the same netlist and parasitics as
its sign-off run, put the register that the output budget counts from
about 650 ps after the block's clock pin (without the OCV derate), while
the flat run's reference register sits at about 577 ps, with the
partitions' flops. Most of the difference is therefore in where the
budget starts, which the top alone cannot see. The third trial of the
previous pass (ECO setup margin 8 ps at the top, flat -2.1 ps) had met the
same cause.

Fix
---

The top's ECO reads ``constraints/dcc_top_eco.sdc`` after the top's
constraints and asks the AXI outputs for 60 ps more than their budget, the
measured difference and 5 ps. Its repair then resized 567 cells, mostly
output port buffers (1,004 of them SLVT against 452 before), and ended at
-33.8 ps against the raised target, about +26 ps against the real one.
``axi6_rdata[88]`` now leaves through a BUFx3 SLVT. The partition's ECO
keeps its own 15 ps aim on the AXI outputs, which gives the partition's
paths room of their own.

==============================  ====================  ====================
Figure                          Release build         6feefc1
==============================  ====================  ====================
Flat setup, func, SS            -1.7 ps (2)           +11.3 ps
Flat hold, func, FF             +9.7 ps               +5.1 ps
Flat hold, func, SS             +29.1 ps              +26.9 ps
Flat setup, shift, SS           +9.9 ps               +145.7 ps
Flat hold, shift, FF            +7.6 ps               +5.1 ps
Partition setup, SS             +24.0 ps              +35.2 ps
Partition hold, FF              +10.2 ps              +10.2 ps
Top setup, SS                   +2.7 ps               +10.5 ps
Top hold, FF                    +2.9 ps               +2.1 ps
Insertion, SS                   613.1 ps              617.1 ps
Skew, SS                        71.6 ps               77.1 ps
==============================  ====================  ====================

The figures of 6feefc1 in this table come from the trial's slack run and
flat scripts; the whole run below repeats them.

Insertion and skew moved with the top's layout: the new partition views
shifted the top's placement, and the partition pins now arrive 338 to 351
ps after the block pin (339 to 346 ps before), ``u_ch5`` latest. The
insertion target stays missed, as listed after three attempts.

Partition spread
----------------

The partition's clock spread (62.2 ps against the plan's 60 ps) is set by
``u_victim.g_rf[3]``, whose clock pins lead the flops' mean by 45.5 ps in
the flat report, where the other macros lead by 26 to 38 ps. A trial sized
each macro's clock buffer for the arrival nearest the 35 ps aim, among
BUFx6f, BUFx8 and BUFx12f in SLVT and the slower LVT and RVT sizes, with
the clock slew held to 75 ps at SS. The staging macros moved to 35.0 and
28.0 ps (29.5 and 20.8 before), but ``g_rf[3]`` stayed at 40.4 ps (40.7
before) with a BUFx8 SLVT, since every slower size passed the slew
limit on its two 25 fF clock pins. The trial was not taken, and the
spread stays listed with the insertion.

Whole run
---------

``make signoff`` ran in the working checkout of 6feefc1, whose build
folder the trials had filled from empty, with 8 threads for the flow and 8
jobs for each sign-off run, in 111 min 22 s. The pending list of ec8f482,
which takes ``flat_timing`` off it, was taken in before the flat checks
ran; no input of the layouts changed between the two commits. A second
``make signoff`` from a clean clone of bcd8660 rebuilt the same final DEFs
at both levels and the same figures (``release.rst``).

::

    SIGNOFF PASS dcc_channel: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    flat setup func slow: WNS 11.3 ps, TNS 0.0 ps, endpoints failing 0
    flat hold func fast: WNS 5.1 ps, TNS 0.0 ps, endpoints failing 0
    flat setup shift slow: WNS 145.7 ps, TNS 0.0 ps, endpoints failing 0
    flat hold shift fast: WNS 5.1 ps, TNS 0.0 ps, endpoints failing 0
    check flat_timing: passed
    flat clock func slow: insertion 617.1 ps (at most 595), skew 77.1 ps (at most 100), earliest sink 540.0 ps
    check flat_clock: failed, listed in signoff/pending

The whole runs repeat the trial's figures: partition +35.2 ps setup at SS
and +10.2 ps hold at FF, top +10.5 ps and +2.1 ps. The top's hold buffers
are 9.57% of the top's cell area (11.28% before), 1.65% flat, and SLVT
cells 11.84% flat. The pictures in ``runs/`` (``dcc_top_route.png``,
``dcc_top_small.png``, ``dcc_channel_route.png`` and
``dcc_top_density.png``) were drawn from this run's final DEFs by
``make top-route-picture``, ``make top-density`` and
``scripts/picture.tcl``. They have since been drawn again from
release 1.2 (``trunk_lane.rst``).

Not checked: the AXI outputs' 60 ps aim at the top was set from the 20
worst flat outputs of one layout; a later layout can differ, and only the
flat run shows it.
