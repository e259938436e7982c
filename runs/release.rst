Release 1.0 build
=================

Release 1.0 was built by one ``make signoff`` and then one ``make handoff``
in a clean clone of commit a64a5bd, with ``build/`` a link to an empty
folder. Before the top's whole sign-off run began, the clone took in
acc9d0f, which changes only ``signoff/pending`` and the run records, so
that the rows of the top's slack, electrical and DRC misses, which the
trials of a64a5bd had closed, did not fail the run as stale rows. No input
of synthesis, the layouts or the constraints changed between the two
commits.

Machine and load
----------------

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
------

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
-------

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

The figures are in ``closure_third_pass.rst`` and the README's targets
table, each from this run.

``make handoff`` then ran in 4 min 57 s and read every view back::

    handoff check: 26 views present
    read-back views: PASS
    handoff check: PASS
    make handoff: build/handoff holds 36 files

Its flat reports repeat the flat figures of ``make signoff`` (flat clock
FAILED at SS on insertion, flat timing FAILED at SS on the two setup
misses, every other corner and mode PASS).

Release bars
------------

After the hand-off, ``signoff run signoff/NAME.toml --release`` ran at
each level on the same build, each with 6 jobs and its own ``--out``, side
by side:

::

    SIGNOFF PASS dcc_channel: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcc_top: 31 passed; not applicable: antenna, rebuilt, faults

The partition's run took 37 min 56 s and the top's 82 min 7 s. Each also
passed ``record``, which compares its figures with ``runs/signoff.csv``.
