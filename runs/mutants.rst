Mutants
=======

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and runs every bench run on each.

Release 1.5
-----------

The whole sign-off runs of release 1.5's build (clone of f162b41,
``release.rst``) and the release bars on it left the four survivors of
release 1.4 below: 29 of 30 and 19 of 20 at each level. Each then got a
test, or was shown unreadable, and ``signoff run signoff/NAME.toml --only
design,bench,gatesim,coverage,mutants`` ran at each level with the new
benches on the same build (``--out`` under ``/var/cache``, 4 jobs each,
side by side):

==========  ==================  ===============  ===========  ======
Level       All modules         Control logic    Bars         Result
==========  ==================  ===============  ===========  ======
Partition   30 of 30            20 of 20         26 and 14    Pass
Top         29 of 30            20 of 20         26 and 14    Pass
==========  ==================  ===============  ===========  ======

Both runs also passed bench, gatesim (24 of 24 items) and coverage (100%
of lines and branches). The whole sign-off runs of the later build of
3b747b5 (``release.rst``) gave the same counts and the same survivor. Each new test rests on a bound that the
specification now states at the ports (``doc/interface.rst``, Writes and
Throughput and latency), and each was run on the stored mutant before the
whole check:

=====================  ================================  ==========================================
Survivor               Test                              Outcome with the mutant
=====================  ================================  ==========================================
Partition,             ``lock_release`` (run             No placement starts after the 11th block
``dcc_first_one.sv``   ``collisions+lock_release``):     write, since the only free lock lies in the
line 27                24 placements hold every lock,    group that the mutant hides. The real RTL
                       the blocks let out one at a time  starts each one within 4 cycles.
Partition,             ``lookup_latency`` (run           The block read command comes 6 cycles
``dcc_hazard.sv``      ``latency+lookup_latency+sweep``  after the AR transfer in 6 of 16 reads,
line 173               ): 16 lone reads after a placed   against 5 in every read on the real RTL.
                       write, at four phases
Top,                   ``hit_stream`` (run               Channel 2 refuses a beat of ``hbm_rx``
``dcc_staging.sv``     ``latency+sweep+hit_stream``):    and answers a hit 3 cycles after the one
line 346 (``u_ch2``)   hits back to back on the link     before, in two of four trials.
                       with a placement starting among
                       them
=====================  ================================  ==========================================

The top's survivor, ``dcc_hazard.sv`` line 389 in ``u_ch1``, inverts bit 7
of the auxiliary field that a placement writes into the read tracker as
``{2'd0, decide_place_dirty, lock_free}`` (line 392). The tracker stores it
and returns it as ``head_aux`` (``dcc_read_track.sv`` lines 133 and 206).
A placement's entry uses only bits 5 to 0 (``merge_dirty`` and
``merge_lock``, ``dcc_hazard.sv`` lines 432 and 433); the other readers of
``head_aux`` act on error entries only, and its copy ``p1_aux`` is stored
only on a miss push, which a placement never makes. No output depends on
the bit, so no test can catch it; sign-off's proof of the mutant ended
without an answer at the top's size (its log is empty).

Release 1.4
-----------

The figures come from the whole sign-off run of each level in release
1.4's build from a clean clone of b37089d (``release.rst``), on the RTL
with the pairing switch and the repairs and the benches with their new
tests.

==========  ==================  ===============  ===========  ======
Level       All modules         Control logic    Bars         Result
==========  ==================  ===============  ===========  ======
Partition   29 of 30            19 of 20         26 and 14    Pass
Top         29 of 30            19 of 20         26 and 14    Pass
==========  ==================  ===============  ===========  ======

No test was added for the survivors below, each of which changes only the
cycle in which something happens, and none of which a check at the ports
can tell from the design:

- Partition, ``dcc_first_one.sv`` line 27, stuck at 0 in a group of the
  free-lock search: a free lock in that group is found one unlock later,
  the survivor of release 1.2 too.
- Partition, ``dcc_hazard.sv`` line 173, a write group's start held at 1
  in the check's turn. An empty write group then takes a search cycle, or a
  writeback check that starts in the same cycle passes the next turn to
  another check, so reads and placements wait a cycle or two longer.
- Top, ``dcc_hazard.sv`` line 389 in ``u_ch1``, bit 7 of the auxiliary
  field of a placement's tracker entry inverted. A placement reads only
  bits 5 to 0 of that field, as in release 1.2's survivor.
- Top, ``dcc_staging.sv`` line 346 in ``u_ch2``, ``place_count > 1`` read
  as ``> 0`` when the placement head is taken. With the last staged line
  taken the head is then marked stale for one cycle, while the placement
  queue is empty, so no placement can start, and the line table's read port
  goes to the head's reload instead of a read's lookup for that cycle.

Earlier releases
----------------

The figures below come from ``signoff run signoff/<level>.toml --only
bench,coverage,mutants`` on the RTL at ad6f234, with the partition bench of
commit 59916a5 and the top bench of commit 92994d5.

==========  ==================  ===============  ===========  ======
Level       All modules         Control logic    Bars         Result
==========  ==================  ===============  ===========  ======
Partition   29 of 30            18 of 20         26 and 14    Pass
Top         29 of 30            20 of 20         26 and 14    Pass
==========  ==================  ===============  ===========  ======

Both runs also pass every bench run and reach 100% of lines and branches.
The partition's whole sign-off run on the layouts of 68400b8
(``build/signoff/dcc_channel/report.json``), with the current bench, gives
the same 29 of 30 and 18 of 20 with the same three survivors. The top's
whole run on the same layouts passes its mutants check too.

At the partition, eight survivors were answered with new stimulus in the
collisions, errors and ordering runs: bursts that hold every block lock at
once while HBM returns are held back, illegal reads of 129 and 130 beats
parked behind misses in every miss tag, and hits of one ID passing a held
miss of another. Three survivors remain, and no test against the
specification can catch them:

- ``dcc_first_one.sv`` line 27 (a free lock found one unlock later) and
  ``dcc_hazard.sv`` line 167 (placements started one cycle in four instead of
  three) change only timing. The second lowers the write rate from 325.2 to
  249.0 lines per 1,000 cycles, still above the 240 that the specification
  asks, so the bench sees no fault.
- ``dcc_staging.sv`` line 571 holds the compressor's input valid at 1, which
  changes nothing after reset, since the compressor takes a line only in its
  last chunk cycle and the staging buffer holds valid until then.

Before the runs below, the top's bench caught 22 of 30, and 18 of 20 in
control logic (at 57d8355). Its survivors lay in the partitions' staging,
victim, hazard, sweep and ring logic, each in one channel's instance, which
the top's seven runs reached too seldom. Three runs were added, and each
works on all eight channels at once:

- ``sweep`` sweeps every channel from undefined HBM contents to its own last
  block (0 to 271), so a channel that skips or cuts short its sweep reads or
  places into an unswept block.
- ``collisions`` holds the write acknowledgements while fills evict 30 dirty
  lines per channel and newer copies of them are placed, then reads every
  line before and after the acknowledgements. It also fills all 64 staging
  entries with tags that set the top tag bit while the blocks are held, and
  reads the newest entries back from staging. Lines that compress in one half
  only and far memory that refuses most requests and answers newest first
  are in the same run.
- ``errors`` sends every illegal request form on every channel, and long
  illegal reads behind held misses.

The ring run also closes and reopens every port, and the ring-reset run
resets both domains in test mode. The bench now catches 27 of 30, and 20 of
20 in control logic:

================  ========================================================
Run               Survivor caught
================  ========================================================
collisions        ``dcc_victim.sv`` line 215 (channel 0): an evicted copy
                  never stops matching when a newer copy is placed
collisions        ``dcc_victim.sv`` line 204 (channel 4): victim entry 25
                  stays matchable after its acknowledgement
collisions        ``dcc_staging.sv`` line 141 (channel 2): staging entry
                  49 matches every line but its own
collisions        ``dcc_staging.sv`` line 187 (channel 1): staging entry
                  61 loses the top bit of its tag
sweep             ``dcc_ring_node.sv`` line 287 (channel 5): the core's
                  copy of the sweep bit stays 0
sweep             ``dcc_hbm_if.sv`` lines 447 and 459 (channels 3 and 4),
                  in the control draw: the sweep stops after block 0, or
                  never sends beat 1
================  ========================================================

Three survivors remained: ``dcc_staging.sv`` line 227 (channel 4), which
sets an entry's stale flag when a write takes the entry instead of clearing
it, ``dcc_hazard.sv`` line 380 (channel 1), and ``dcc_sync.sv`` line 15
(channel 7), which inverts the ring side's copy of the status request. The
first and the last were then taken to be out of reach of any test at the
ports, which later runs showed to be wrong (below).

The interleave run, added after that result, failed on the RTL: a fill was
sent on R between the beats of a long error response of another ID. With
the read tracker corrected (commit 5dbdb73), the whole top bench passed
again, and ``signoff run signoff/dcc_top.toml --only mutants,coverage`` on
that commit caught the same 27 of 30 and 20 of 20, with the same three
survivors, and reached 100% of lines and branches.

Two of those survivors have since been caught:

================  ========================================================
Run               Survivor caught
================  ========================================================
reset_sweep       ``dcc_sync.sv`` line 15 (channel 7). The run places
                  each reset at every point of the settings and status
                  transfers (b55bae2)
miss              ``dcc_staging.sv`` line 227 (channel 4). The run holds
                  fills while writes to their lines are placed (c8603f1)
                  and sends stale fills through the last staging entries
                  behind writes held from placement (92994d5)
================  ========================================================

One survivor remains at the top, ``dcc_hazard.sv`` line 380 in ``u_ch1``,
which inverts bit 7 of the auxiliary field that a placement's tracker entry
carries. A placement reads only bits 5 to 0 of that field, so no test at
the ports can reach it.

Release 1.3
-----------

The pairing switch's patched RTL and benches (``eco/pair_off/``) draw their
own mutants. The ECO configurations' whole runs in release 1.3's build
(``release.rst``) give:

==========  ==================  ===============  ===========  ======
Level       All modules         Control logic    Bars         Result
==========  ==================  ===============  ===========  ======
Partition   29 of 30            17 of 20         26 and 14    Pass
Top         28 of 30            19 of 20         26 and 14    Pass
==========  ==================  ===============  ===========  ======

The drawn mutant that holds ``pairing_allowed`` at 1, so that the switch
does nothing, is caught by the ring run's check of CTRL bit 2. Seven
survivors remain, and none has had a new test yet:

- At the partition, the three of release 1.2 above (``dcc_first_one.sv``
  line 27, ``dcc_hazard.sv`` line 167 and ``dcc_staging.sv`` line 571), and
  ``dcc_read_track.sv`` line 445, which holds bit 1 of ``wait_count`` at 0.
  After a placement that evicts both old lines, the tracker then waits one
  cycle instead of three before it launches the next block read. With the
  switch on such placements are common, and whether the early launch can
  reach a port has not been worked out; it is open.
- At the top, ``dcc_hazard.sv`` line 380 in ``u_ch1`` (above, out of reach
  of the ports); ``dcc_staging.sv`` line 220 in ``u_ch3``, which lets any
  commit clear the current flag of a matching older staging entry; and
  ``dcc_reset_sync.sv`` line 14 in ``u_ch0``, which holds the second stage
  of ``u_ch0``'s port reset synchronizer at 1, so that the reset that it
  gives the port logic is never asserted. The last two have not been
  analysed and are open.
