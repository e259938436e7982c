Release builds
==============

Release 1.5
-----------

Release 1.5 was built by one ``make signoff`` and then one ``make
handoff`` in a clean clone of commit f162b41, with ``build/`` a link to an
empty folder. ``make signoff`` builds both levels from release 1.4's RTL
with the layout changes of ``clock_and_outline.rst``, then runs the
sign-off command on the partition and then the top, and the project's own
checks. The machine has 15 cores and 47 GB of memory; the flow ran with 8
threads and each whole sign-off run with 8 jobs. A dry run of CI ran in
another clone from 16:58 to 17:26 at a lower priority (below). Load was
not sampled.

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
``make signoff``, 16:57 to 18:54                       116 min 22 s
  synthesis and flow of both levels                    about 5 min
  the partition's whole sign-off run                   about 33 min
  the top's whole sign-off run                         about 73 min
  the project's own checks                             about 5 min
``make handoff``                                       4 min 22 s
=====================================================  ===========

::

    check signoff_dcc_channel: passed (SIGNOFF PASS)
    check signoff_dcc_top: passed (SIGNOFF PASS)
    check scan_shift_dcc_channel: passed
    check scan_shift_dcc_top: passed
    check four_state_reset_dcc_channel: passed
    check four_state_reset_dcc_top: passed
    check flat_timing: passed
    check flat_clock: passed
    check cell_shares: passed
    check ir_drop_sum: passed
    check floorplan_dcc_channel: passed
    check floorplan_dcc_top: passed
    make signoff: every step ran; open items stand in signoff/pending

The two whole runs::

    SIGNOFF PASS dcc_channel: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcc_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

==============================================  ==================  ==================
Figure                                          Partition           Top
==============================================  ==================  ==================
Setup slack, worst mode and corner              +25.4 ps            +18.9 ps
Hold slack, worst mode and corner               +10.0 ps            +2.0 ps
Static IR drop, VDD and VSS                     0.434%, 0.441%      1.170%, 1.127%
Cells at synthesis (sign-off's ``size``)        55,290              16,570
Cell area, routed                               11,917 um2          6,362 um2
Power on the workload                           62.3 mW             507.0 mW
==============================================  ==================  ==================

Flat timing read +17.2 ps of setup at SS and +1.7 ps of hold at FF in
``func`` (AXI inputs into ``u_ch5`` the slowest, far-memory outputs the
shortest), +150.4 ps and +1.7 ps in ``shift``; the flat clock report
591.7 ps of insertion at SS and 427.0 ps at FF, skew 64.1 ps and 48.5 ps;
hold buffers 1.68% and SLVT 12.18% of the flat cell area; the partition
54.0% full at its floorplan (60.0% routed); and the IR drops of both
levels together 1.604% on VDD and 1.569% on VSS. The scan shift run
checked 21,449 bits at the partition and 181,661 at the top with no
mismatch, and the four-state run found all 20 control outputs of the
partition and 111 of the top known after reset. The layouts are the same
as those of the scratch builds in ``clock_and_outline.rst`` (the same final
DEF at both levels), so their figures agree. ``make handoff`` built 37
files, and its check passed.

The clone stood where no copy of the locked limits lay beside it, so its
sign-off runs reported ``lock`` as not applicable. A dry run of CI
(``.ci/run``, ``make ci``) in a fresh clone of f162b41 with an empty
``HOME`` passed in 27 min 44 s, every check passing. The later commits
change records and documents only.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran at each level in the
working checkout at commit 87030f2 on the clone's build, each with 6 jobs
and its own ``--out``, side by side: the partition from 19:52 to 20:53 and
the top from 19:52 to 21:31. Commit 87030f2 differs from f162b41 in
records, documents and one comment of the top's flow settings::

    SIGNOFF PASS dcc_channel: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcc_top: 31 passed; not applicable: antenna, rebuilt, faults

Both passed ``lock`` and ``record``, which compares a run's figures with
``runs/signoff.csv``. The mutants check left the same four survivors as the
whole runs (``mutants.rst``).

The benches then gained five tests, and sign-off's design, bench, gatesim,
coverage and mutants checks passed with them on this build
(``mutants.rst``).

Rebuild with the new tests
~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` and then one ``make handoff`` ran again in a clean
clone of commit 3b747b5, which holds the new tests and the bounds that they
check, with ``build/`` a link to an empty folder, from 22:13 to 00:22 (128
min 43 s) and 00:22 to 00:26. A dry run of CI ran beside it in another
clone. The partition's whole sign-off run ended at 23:00, the top's at
00:18::

    SIGNOFF PASS dcc_channel: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcc_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every own check passed, and ``make handoff`` built 37 files, its check
passing. The final DEFs of both levels equal those of the f162b41 build,
and every figure of ``runs/signoff.csv`` came out the same. The run's
``--record`` added the new tests' two figures, ``bench_lookup_latency_cycles``
(5) and ``bench_placement_start_cycles`` (4). The mutants checks caught 30
of 30 and 20 of 20 at the partition and 29 of 30 and 20 of 20 at the top.
The release bars above ran on the f162b41 build, before the new tests, and
were not run again.

A dry run of CI (``.ci/run``, ``make ci``) in a fresh clone of 3b747b5 with
an empty ``HOME`` passed in 27 min 9 s (22:13 to 22:40), every check
passing.

Earlier release builds of this change stopped before the end:

==========  ==============================================================
Commit      Outcome
==========  ==============================================================
8066470     Stopped in the partition's sign-off run, whose ``parasitics``
            check found the six SRAM clock feed nets without parasitics
            (a net and its buffer of one name; mended in e175b34)
e175b34     Stopped in the partition's sign-off run, after the parasitics
            and slack checks had passed: flat timing of its top, on
            sign-off parasitics from a run of ``slack`` beside it, read
            -1.7 ps at SS on ``fm_rsp_ready``, and its router left two
            spacing faults at the block's north edge
5d299dc     The partition's whole run passed (14:16 to 15:06); the top's
            passed every check that it reached but ``lvs`` (one short,
            ``_08788_`` to ``_09081_``), and was stopped in ``drc``
ae2f17a     Stopped in the partition's sign-off run, since a scratch
            build of the same layout read flat setup -2.0 ps on two
            far-memory outputs
f162b41     Stopped once with the shell that ran it and once by a full
            disk in the partition's sign-off run, then run again from an
            empty build folder (above)
==========  ==============================================================

Release 1.4
-----------

Release 1.4 was built by one ``make signoff`` and then one ``make
handoff`` in a clean clone of commit b37089d, with ``build/`` a link to an
empty folder. ``make signoff`` builds both levels from the RTL with the
pairing switch and the repairs (``layout_repairs.rst``), then runs the
sign-off command on the partition and then the top, and the project's own
checks. A dry run of CI ran in another clone from 07:11 at a lower
priority (below), and from 07:59 the partition's release run (below). The
machine has 15 cores and 47 GB of memory; the flow ran with 8 threads and
each whole sign-off run with 8 jobs. Load was not sampled.

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
``make signoff``, 07:09 to 09:03                       114 min 8 s
  synthesis and flow of both levels                    about 21 min
  the partition's whole sign-off run                   about 28 min
  the top's whole sign-off run                         about 62 min
  the project's own checks                             about 3 min
``make handoff``                                       4 min 46 s
=====================================================  ===========

::

    check signoff_dcc_channel: passed (SIGNOFF PASS)
    check signoff_dcc_top: passed (SIGNOFF PASS)
    check scan_shift_dcc_channel: passed
    check scan_shift_dcc_top: passed
    check four_state_reset_dcc_channel: passed
    check four_state_reset_dcc_top: passed
    check flat_timing: passed
    check flat_clock: FAILED (exit 2)
    check cell_shares: FAILED (exit 2)
    check ir_drop_sum: passed
    check floorplan_dcc_channel: passed
    check floorplan_dcc_top: passed
    make signoff: unlisted failures: flat_clock cell_shares
    handoff check: PASS
    make handoff: build/handoff holds 37 files

The two whole runs::

    SIGNOFF PASS dcc_channel: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcc_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``make signoff`` ended with exit 2 on the two own checks that missed,
which were not yet listed; both now stand in ``signoff/pending`` with these
figures, and the run was not repeated. The misses::

    flat clock func slow: insertion 598.8 ps (at most 595), skew 77.6 ps (at most 100), earliest sink 521.2 ps
    flat clock func slow: u_ch5 pin 319.1 ps, sinks 528.8 to 598.8 ps, spread 70.1 ps, insertion from its pin 279.7 ps, SRAM lead 15.2 to 40.1 ps
    utilization dcc_channel (floorplan): 55.1% (14619 of 26515 um2 of core, cells, taps and macros; 53 to 55%)

==============================================  ==================  ==================
Figure                                          Partition           Top
==============================================  ==================  ==================
Setup slack, worst mode and corner              +21.9 ps            +12.3 ps
Hold slack, worst mode and corner               +9.6 ps             +1.8 ps
Static IR drop, VDD and VSS                     0.67%, 0.72%        1.26%, 1.06%
Cells at synthesis (sign-off's ``size``)        55,290              16,570
Cell area, routed                               12,025 um2          6,160 um2
Power on the workload                           62.5 mW             508.6 mW
==============================================  ==================  ==================

Flat timing read +11.7 ps of setup at SS and +9.7 ps of hold at FF in
``func`` (``axi5_awvalid`` into ``u_ch5`` the slowest), +157.0 ps and +9.1
ps in ``shift``; the flat clock report 598.8 ps of insertion at SS and
439.6 ps at FF, skew 77.6 ps and 72.0 ps; hold buffers 2.28% and SLVT
11.50% of the flat cell area; and the IR drops of both levels together
1.93% on VDD and 1.78% on VSS. The scan shift run checked 21,449 bits at
the partition and 181,661 at the top with no mismatch, and the four-state
run found all 20 control outputs of the partition and 111 of the top known
after reset.

The clone stood where no copy of the locked limits lay beside it, so its
sign-off runs reported ``lock`` as not applicable; the release runs below,
in the working checkout, passed it. A dry run of CI (``.ci/run``, ``make
ci``) in a fresh clone of 6471bf9 with an empty ``HOME`` passed in 32 min
53 s, beside the release build.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran in the working checkout on
the clone's build, each with its own ``--out``, after ``runs/signoff.csv``
took the clone's recorded figures: the partition with 6 jobs from 07:59 to
08:42, beside the clone's top run, and the top with 8 jobs from 09:01 to
10:09::

    SIGNOFF PASS dcc_channel: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcc_top: 31 passed; not applicable: antenna, rebuilt, faults

Both passed ``lock`` and ``record``.

Release 1.3
-----------

Release 1.3 was built by one ``make signoff`` and then one ``make
handoff`` in a clean clone of commit ca1a208, with ``build/`` a link to an
empty folder. ``make signoff`` builds release 1.2's layouts as before,
then the pairing switch's ECO on them (``eco_pair_off.rst``), and runs the
sign-off command and the project's own checks for both releases: release
1.2's steps and the ECO's side by side, each partition before its top. The
commits after ca1a208 change records and documents only.

The machine has 15 cores and 47 GB of memory. The flow ran with 8 threads
and each whole sign-off run with 8 jobs, two runs at a time. From 18:31 a
dry run of CI ran in another clone (below). Load average and memory in use,
sampled every five minutes:

==========  ==============  ==========
Time        Load (1 min)    Memory
==========  ==============  ==========
17:12       12.8            22 GB
17:27       17.5            31 GB
17:57       17.0            34 GB
18:32       19.1            28 GB
18:57       24.0            35 GB
19:07       13.1            23 GB
==========  ==============  ==========

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
``make signoff``, 17:01 to 19:10                       128 min 14 s
  synthesis and flow of both levels, with the ECOs     about 10 min
  the partitions' whole sign-off runs, side by side    about 38 min
  the tops' whole sign-off runs, side by side          about 70 min
  the project's own checks of both releases            about 10 min
``make handoff``                                       4 min 45 s
=====================================================  ===========

::

    check signoff_dcc_channel: passed (SIGNOFF PASS)
    check signoff_dcc_channel_pair_off: passed (SIGNOFF PASS)
    check signoff_dcc_top: passed (SIGNOFF PASS)
    check scan_shift_dcc_channel: passed
    check scan_shift_dcc_top: passed
    check four_state_reset_dcc_channel: passed
    check four_state_reset_dcc_top: passed
    check flat_timing: passed
    check flat_clock: passed
    check cell_shares: passed
    check ir_drop_sum: passed
    check floorplan_dcc_channel: passed
    check floorplan_dcc_top: passed
    check signoff_dcc_top_pair_off: passed (SIGNOFF PASS)
    check scan_shift_dcc_channel_pair_off: passed
    check scan_shift_dcc_top_pair_off: passed
    check four_state_reset_dcc_channel_pair_off: passed
    check four_state_reset_dcc_top_pair_off: passed
    check flat_timing_pair_off: passed
    check flat_clock_pair_off: passed
    check cell_shares_pair_off: passed
    check ir_drop_sum_pair_off: passed
    check floorplan_dcc_channel_pair_off: passed
    check floorplan_dcc_top_pair_off: passed
    make signoff: every step ran; open items stand in signoff/pending
    handoff check: PASS
    make handoff: build/handoff holds 37 files

The four whole runs::

    SIGNOFF PASS dcc_channel: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcc_channel_pair_off: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcc_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS dcc_top_pair_off: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Release 1.2's figures came out as in its own release build below, to the
tenth of a picosecond. The ECO's:

==============================================  ==================  ==================
Figure                                          Partition (ECO)     Top (ECO)
==============================================  ==================  ==================
Setup slack, worst mode and corner              +35.2 ps            +3.4 ps
Hold slack, worst mode and corner               +10.2 ps            +8.8 ps
Static IR drop, VDD and VSS                     0.75%, 0.67%        1.27%, 1.02%
Cells added, removed, resized, moved            14, 0, 0, 0         0, 0, 49, 0
Nets rerouted                                   48                  0
Power on the workload                           62.4 mW             508.3 mW
==============================================  ==================  ==================

Each ``[frozen]`` goal passed (partition: at most 20 cells added and 60 nets
rerouted, none removed, resized or moved; top: at most 64 cells resized,
none added, removed or moved, no net rerouted). Flat timing on the ECO's
layouts read +1.3 ps of setup at SS and +11.3 ps of hold at FF in
``func``, +19.1 ps and +8.8 ps in ``shift``; the flat clock report 584.5 ps
of insertion at SS and 422.2 ps at FF, skew 62.0 ps and 51.8 ps; hold
buffers 1.81% and SLVT 11.67% of the flat cell area; and the IR drops of
both levels together 2.02% on VDD and 1.69% on VSS. The power figures
differ from release 1.2's because the patched workload runs other phases.

The clone stood where no copy of the locked limits lay beside it, so its
sign-off runs reported ``lock`` as not applicable; the release runs below,
in the working checkout, passed it. A dry run of CI (``.ci/run``, ``make
ci``) in a fresh clone of 46e8308 with an empty ``HOME`` passed in 41 min
38 s, beside the tops' sign-off runs.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran on each of the ECO's
configurations in the working checkout on the clone's build, each with its
own ``--out``, after ``runs/signoff.csv`` took the clone's recorded figures:
the partition with 6 jobs from 19:03 to 19:49, and the top with 8 jobs from
19:13 to 20:22, beside each other, the partition's first minutes also beside
the end of the dry run of CI::

    SIGNOFF PASS dcc_channel_pair_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcc_top_pair_off: 31 passed; not applicable: antenna, rebuilt, faults

Both passed ``lock`` and ``record``. Release 1.2's configurations had
passed their release runs on the same layouts (below), which the clone
rebuilt byte for byte: its final DEFs of both levels equal release 1.2's.


Release 1.2
-----------

Release 1.2 was built by one ``make signoff`` and then one ``make
handoff`` in a clean clone of commit fbde65d, with ``build/`` a link to an
empty folder. It differs from release 1.1 in the trunk's lane in the north
strip (88530fc, 29eb9a9), the partition ECO's macro clock delay (a518ad8)
and the hold padding of the far-memory inputs in the top's ECO (fbde65d);
``trunk_lane.rst`` gives the trials behind each. The commits after fbde65d
change the records, documents and pictures only.

The machine has 15 cores and 47 GB of memory. The flow ran with 8 threads
and each whole sign-off run with 8 jobs. Beside it ran, until 09:55, the
top's whole sign-off run of the first ``make signoff`` with the lane
(88530fc, whose top failed ``slack``; ``trunk_lane.rst``), from 10:13 the
partition's release run below, and from 10:36 to 11:05 a dry run of CI in
another clone. Load average and memory in use, sampled
every five minutes:

==========  ==============  ==========
Time        Load (1 min)    Memory
==========  ==============  ==========
09:11       20.5            27 GB
09:31       15.6            25 GB
09:51       3.1             15 GB
10:16       16.3            33 GB
10:31       14.1            25 GB
10:46       15.9            35 GB
11:01       6.7             3 GB
==========  ==============  ==========

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
``make signoff``, 09:09 to 11:05                       115 min 5 s
  synthesis and flow of both levels, with the ECOs     about 9 min
  the partition's whole sign-off run                   about 35 min
  the top's whole sign-off run                         about 67 min
  the project's own checks                             about 4 min
``make handoff``                                       4 min 29 s
=====================================================  ===========

::

    check signoff_dcc_channel: passed (SIGNOFF PASS)
    check signoff_dcc_top: passed (SIGNOFF PASS)
    check scan_shift_dcc_channel: passed
    check scan_shift_dcc_top: passed
    check four_state_reset_dcc_channel: passed
    check four_state_reset_dcc_top: passed
    check flat_timing: passed
    check flat_clock: passed
    check cell_shares: passed
    check ir_drop_sum: passed
    check floorplan_dcc_channel: passed
    check floorplan_dcc_top: passed
    make signoff: every step ran; open items stand in signoff/pending
    handoff check: PASS
    make handoff: build/handoff holds 36 files

``signoff/pending`` is empty, so no step was listed. The figures are in
``trunk_lane.rst`` and the README's targets table, and the sign-off
figures in ``signoff.csv``.

The clone stood where no copy of the locked limits lay beside it, so its
sign-off runs reported ``lock`` as not applicable; the release runs below,
in the working checkout, passed it.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran at each level in the
working checkout on the clone's build, each with its own ``--out``: the
partition with 6 jobs from 10:13 to 10:53, beside the top's whole run of
``make signoff``, and the top with 8 jobs from 11:21 to 12:30::

    SIGNOFF PASS dcc_channel: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcc_top: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 39 min 48 s and the top's 69 min 23 s. Each also
passed ``record``, which compares its figures with ``signoff.csv``. A
first release run of the top, from 11:02, ended after 18 minutes with
SIGNOFF FAIL because the disk had filled with the builds of the trials
(``No space left on device`` in ``mutants``, and no output from the DRC
deck, the timing sessions and the VSS drop). The trials' builds were
removed and the run was started again in an empty ``--out``.

Release 1.1
-----------

Release 1.1 was built by one ``make signoff`` and then one ``make
handoff`` in a clean clone of commit bcd8660, with ``build/`` a link to an
empty folder. It differs from release 1.0 in the ECO stages alone: each
aims the AXI outputs inside their budgets (``closure_axi_outputs.rst``).
The layouts' inputs are those of 6feefc1, on which the same steps ran
first in the working checkout; the commits after it change the pending
list, the records and the documents only.

The machine has 15 cores and 47 GB of memory. The flow ran with 8 threads
and each whole sign-off run with 8 jobs. Until 04:02 the top's release run
below (8 jobs) ran beside it, and from 04:05 to 04:31 a dry run of CI in
another clone. Load average and memory in use, sampled
every five minutes:

==========  ==============  ==========
Time        Load (1 min)    Memory
==========  ==============  ==========
02:59       9.9             18 GB
03:09       18.7            37 GB
03:29       16.1            27 GB
03:49       18.2            28 GB
04:09       13.8            17 GB
04:29       10.7            15 GB
04:49       7.6             12 GB
04:54       2.6             1 GB
==========  ==============  ==========

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
``make signoff``, 02:59 to 04:54                       114 min 38 s
  synthesis and flow of both levels, with the ECOs     6 min 18 s
  the partition's whole sign-off run                   about 37 min
  the top's whole sign-off run                         about 67 min
  the project's own checks                             about 4 min
``make handoff``                                       4 min 19 s
=====================================================  ===========

::

    check signoff_dcc_channel: passed (SIGNOFF PASS)
    check signoff_dcc_top: passed (SIGNOFF PASS)
    check scan_shift_dcc_channel: passed
    check scan_shift_dcc_top: passed
    check four_state_reset_dcc_channel: passed
    check four_state_reset_dcc_top: passed
    check flat_timing: passed
    check flat_clock: failed, listed in signoff/pending
    check cell_shares: passed
    check ir_drop_sum: passed
    check floorplan_dcc_channel: passed
    check floorplan_dcc_top: passed
    make signoff: every step ran; open items stand in signoff/pending
    handoff check: PASS
    make handoff: build/handoff holds 36 files

The clone's final DEFs of both levels are byte for byte those of the
working checkout's build of 6feefc1, and its sign-off figures
(``runs/signoff.csv``) and hand-off budgets are the same, but for one SRAM
lead that differs by 0.1 ps in the last digit. The figures are in
``closure_axi_outputs.rst`` and the README's targets table.

The clone stood where no copy of the locked limits lay beside it, so its
sign-off runs reported ``lock`` as not applicable; in the working checkout
the same check passed at both levels (``make signoff`` of 6feefc1 and the
release runs below).

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran at each level on the
working checkout's build of 6feefc1, whose layouts the clone rebuilt,
each with its own ``--out``: the partition with 6 jobs from 01:39 to 02:19,
beside the top's whole run, and the top with 8 jobs from 02:54 to 04:02::

    SIGNOFF PASS dcc_channel: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcc_top: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 40 min 5 s and the top's 68 min 1 s. Each also
passed ``record``, which compares its figures with ``runs/signoff.csv``.

Release 1.0
-----------

Release 1.0 was built by one ``make signoff`` and then one ``make handoff``
in a clean clone of commit a64a5bd, with ``build/`` a link to an empty
folder. Before the top's whole sign-off run began, the clone took in
acc9d0f, which changes only ``signoff/pending`` and the run records, so
that the rows of the top's slack, electrical and DRC misses, which the
trials of a64a5bd had closed, did not fail the run as stale rows. No input
of synthesis, the layouts or the constraints changed between the two
commits.

Machine and load
~~~~~~~~~~~~~~~~

The machine has 15 cores (AMD EPYC) and 47 GB of memory. The flow ran with
8 threads and each whole sign-off run with 8 jobs. From 20:29 to 20:55 a
dry run of CI in another clone ran beside it. Load average and memory in
use, sampled every five minutes from 20:38:

==========  ==============  ==========
Time        Load (1 min)    Memory
==========  ==============  ==========
20:38       11.4            15 GB
20:43       14.9            17 GB
20:58       9.1             13 GB
21:08       8.3             17 GB
21:28       8.1             16 GB
21:53       8.0             13 GB
22:03       0.3             0 GB
==========  ==============  ==========

Length
~~~~~~

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
``make signoff``, 20:16 to 22:01                       104 min 47 s
  synthesis and flow of both levels, with the ECOs     about 6 min
  the partition's whole sign-off run                   about 34 min
  the top's whole sign-off run, drc the longest check  about 63 min
  the project's own checks                             about 3 min
=====================================================  ===========

Results
~~~~~~~

::

    check signoff_dcc_channel: passed (SIGNOFF PASS)
    check signoff_dcc_top: passed (SIGNOFF PASS)
    check scan_shift_dcc_channel: passed
    check scan_shift_dcc_top: passed
    check four_state_reset_dcc_channel: passed
    check four_state_reset_dcc_top: passed
    check flat_timing: failed, listed in signoff/pending
    check flat_clock: failed, listed in signoff/pending
    check cell_shares: passed
    check ir_drop_sum: passed
    check floorplan_dcc_channel: passed
    check floorplan_dcc_top: passed
    make signoff: every step ran; open items stand in signoff/pending

The figures are in ``closure_third_pass.rst``, each from this run.

``make handoff`` then ran in 4 min 57 s and read every view back::

    handoff check: 26 views present
    read-back views: PASS
    handoff check: PASS
    make handoff: build/handoff holds 36 files

Its flat reports repeat the flat figures of ``make signoff`` (flat clock
FAILED at SS on insertion, flat timing FAILED at SS on the two setup
misses, every other corner and mode PASS).

Release bars
~~~~~~~~~~~~

After the hand-off, ``signoff run signoff/NAME.toml --release`` ran at
each level on the same build, each with 6 jobs and its own ``--out``, side
by side:

::

    SIGNOFF PASS dcc_channel: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcc_top: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 37 min 56 s and the top's 82 min 7 s. Each also
passed ``record``, which compares its figures with ``runs/signoff.csv``.
