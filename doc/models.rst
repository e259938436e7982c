Protocol models
===============

The read tracker (``dcc_read_track``) and hazard control (``dcc_hazard``)
keep one block's lines coherent across the staging buffer, the victim buffer,
HBM and far memory. Two Murphi models check that protocol before the RTL is
written. Both are in ``model/`` and are checked with rumur.

``model/dcc_messages.m``
   The messages for one block. Every unit acts atomically on one message at a
   time, in any order, so the model covers every interleaving of the
   requests.

``model/dcc_pipeline.m``
   The partition cycle by cycle. All units act on each rising edge, each
   reading the tables as they were registered at the previous edge. Only the
   stalls stated in ``doc/interface.rst`` are modelled, and no bypass is
   assumed except the one listed under `Findings`_.

Running the models
------------------

You run both models with ``make model`` from the top of the checkout, or
with ``make -C model``. Each model is translated by rumur, compiled with
``cc -O2 -mcx16``, and run under ``timeout 300``. The generated files and logs
go to ``build/model/``. The target prints the cover counts, the verdict and
the state count of each model, and it fails on any error, deadlock or a run
longer than five minutes. Nothing is installed by it, so you need the Debian
package ``rumur`` first.

``make -C model broken`` checks that the models can fail. It copies a model
into ``build/model/broken/``, changes one rule with ``sed``, and expects the
verifier to report an error.

============================  ============  ==============================================
Variant                       Model         Reported
============================  ============  ==============================================
victim_freed_on_send          messages      acknowledgement for no outstanding writeback
stale_fill_placed             messages      latest data after quiescence failed
acknowledgement_lost          messages      deadlock
same_cycle_write_missed       pipeline      read returned data older than an
                                            acknowledged write
same_cycle_fill_placed        pipeline      read returned data older than an
                                            acknowledged write
switch_ignored                messages      one line in a block placed while pairing is
                                            off failed
switch_ignored_at_decision    pipeline      one line in a block placed while pairing is
                                            off failed
switch_read_at_write          pipeline      latest data after quiescence failed
============================  ============  ==============================================

In ``switch_ignored`` and ``switch_ignored_at_decision`` the merge decision
keeps the partner whatever ``pair_off`` is. In ``switch_read_at_write`` the
block writer reads the switch again instead of the registered decision. A
dirty partner that the decision kept is then dropped from the block, while
the registered evictions hold no writeback for it.

What the models contain
-----------------------

Both models hold one block index and three lines that map to it: the even
and odd lines of one pair (tag 0) and the even line of another tag (tag 1),
which is needed to reach evictions by a fill. The AXI manager issues reads
with two IDs and whole-line writes (AW, then W and B). The HBM controller
executes commands in link order and returns blocks in order. Far memory
executes reads and writebacks in any order and answers each once, a fill
with the data it read and a writeback with an acknowledgement. The partition
holds the read tracker, the staging buffer with its address table and
reservations, the placement queue, the block lock, the victim buffer with
its match bits, the miss tags and the stale marks, as the specification
states them.

A line is written as a version number, so a read can be checked against the
writes that came before it. Whether a line compresses is chosen freely at
each placement, so every merge case (partner kept, RAW, other tag) is
reached. Fields of free entries are undefined, so two states differ only in
live data.

Both models hold the core's copy of ``pair_off``, which starts at 0 and is
turned to 1 once. In the message model the change can come between any two
steps. While the copy is 1 a placement never keeps the partner: the partner
is evicted under the usual rule, and a dirty one goes to the victim buffer
and is written back. In the pipeline model the copy is an input of the merge
decision. The decision is registered in the cycle in which the victim buffer
has room for its evictions, together with the evictions and the copy's
value, and the block is written in the next cycle from the registered
decision alone. The copy is read nowhere else, so a change at any edge acts
as one made while a placement holds the lock, and the pipeline model offers
the change only then, before or after the decision is registered.

======================  ========  ========
Size                    messages  pipeline
======================  ========  ========
Lines                   3         3
Read IDs                2         2
Read tracker entries    3         3
Staging entries         3         2
Victim entries          2         2
Miss tags               2         2
Writes, in total        2         2
Reads, in total         3         3
Changes of pair_off     1         1
======================  ========  ========

These are the smallest sizes at which every collision below is reached. Each
appears as a ``cover`` line in the model and is reported with its count.

- A read accepted after a B, with the staging buffer full or one entry short
  of full.
- A victim entry that has stopped matching because a newer copy of its line
  was placed.
- A stale fill in its staging entry.
- A write accepted while the block read of the same line is in flight, after
  which the read misses.
- Two victim entries of one line, one of them sent to far memory.
- A miss with the staging buffer full and a hit of the same ID parked behind
  it (the reservation rule).
- A read waiting for a locked block.
- In the pipeline model also a write whose B is sent in the cycle in which a
  read of its line is looked up, and a fill that arrives in the cycle in
  which a write to its line completes.
- A dirty partner evicted by a placement only because ``pair_off`` is 1.
- A read hit in a block of two lines while ``pair_off`` is 1.
- In the pipeline model also a decision registered before ``pair_off``
  changed and written after it.

What the models leave out
-------------------------

Core and ring resets are out of scope, and so are the configuration ring,
the sweep and illegal requests. A write, a fill and a writeback are each one
message, and each block is one link beat. The R channel takes any number of
responses in a cycle, and the compressor's latency, with the staging
feed's read-ahead, is folded into the placement's wait for its block. The
hazard unit's search and decision are one step, so write groups that
overlap in the design, one searching while the last one decides, follow
each other in the model. Encodings are reduced to compressed or RAW.
Only one block index is modelled, so the lock table has one entry and
placements of different blocks never overlap. Writeback tags are the victim
entries themselves, and 2 miss tags stand for 16.

The copy handshake that carries ``pair_off`` to the core is not modelled.
The window between the CTRL write and STATUS bit 0 reading 0 is stood in for
by a change at any point, and the models check the core's side only. The
change goes one way, from 0 to 1. With a second change back to 0 the message
model reached 28,849,107 states in 211 s and the pipeline model 38,507,228
states in 291 s on four threads, too close to the limit, so the return to
pairing is left out. It uses the same decision and the same eviction rule as
the release before the switch.

Properties
----------

=============  =============================================================
Property       Check
=============  =============================================================
Data           Every read returns a version no older than the latest write
               whose B was sent before the read was accepted. A read
               accepted at the edge of a B may return the older data. At
               quiescence, every line's copy in the block (or in far memory
               when the block does not hold it) is the latest written, and a
               clean line in the block equals far memory.
Order          Responses of one ID leave in the order of their requests.
Ownership      One read-modify-write per block at a time, and the block is
               unchanged between its read and its write. A victim entry is
               freed only by its acknowledgement, and an acknowledgement or
               fill that finds no outstanding request is an error. At most
               one writeback of a line is at far memory, and at most one
               victim entry of a line matches reads.
Deadlock       Every state leads to quiescence.
Pairing        A block written by a placement whose decision was made with
               ``pair_off`` 1 holds at most one valid line.
=============  =============================================================

The deadlock check uses rumur's default detection. Every rule either waits
without changing the state or moves a request forward, and the only cycle in
the state graph is a rest rule that toggles a bit once the models are
quiescent with no requests left. The change of ``pair_off`` is counted, so
it adds no cycle. A state from which nothing can change is therefore
reported, and its absence means that every state leads to quiescence.
Rumur's ``liveness`` property checks the same thing directly, but it had not
finished the message model with three writes after five minutes.

Results
-------

Rumur uses every hardware thread that it finds unless it is told
otherwise, so a machine with fewer threads takes longer. The figures below
come from ``make model RUMUR="rumur --threads 4"``, which holds each
verifier to four threads.

==========  ==========  ============  ===========  =============
Model       Result      States        Rules fired  Verifier time
==========  ==========  ============  ===========  =============
messages    No error    17,416,676    66,284,187   122 s
pipeline    No error    22,533,236    79,634,264   166 s
==========  ==========  ============  ===========  =============

Without the pairing switch the models reached 5,984,245 and 6,336,912
states, in 43 s and 48 s on four threads. Before the switch was added, the
message model with three writes reached 54 million states in 3.5 minutes on
15 threads, too close to the limit, so it is checked with two.

Findings
--------

The models, written exactly as the specification reads, failed in seven
ways. Each counterexample below is the shortest that rumur found with one
thread, and A stands for the even line of tag 0, A' for its odd partner and
C for the even line of tag 1. Each fix is in the models and
in ``doc/interface.rst``.

**A read that waited for a lock reads the block without searching again.**
A (v1) is placed dirty. The placement of A' (RAW) locks the block, and a
read of A finds nothing in staging or the victim buffer and waits. The
placement evicts A into the victim buffer and unlocks. The read then reads
the block, misses, and returns version 0 from far memory. The fix is that a
read searches staging and the victim buffer again after the unlock.

**A stale fill matches later reads.** Two reads of A send block reads, and a
write of A is completed (both reads become stale). A third read is accepted
after the B. The first fill arrives and is written into its reserved entry,
and the third read matches it and returns version 0. The fix is that a stale
fill never matches a read. It goes to R only, and its entry is freed with the
response.

**A staging hit passes an older block read of its ID.** A read of A (ID 0)
sends its block read, a write of A completes, and a second read of A (ID 0)
hits in staging and is returned first. The specification parks a hit only
behind an older miss. The fix is that a read of any kind is parked while an
older read of its ID is still in the tracker, in a staging entry that it
reserves at lookup.

**Staleness taken at the AW transfer misses a read in lookup.** A read of A
is accepted, then the AW of a write of A. The read finds no data in staging
and sends its block read before the W beats arrive. A second read is
accepted after the B, the first read misses, and its fill (version 0) is
written into staging where the second read matches it. The fix is that a
write marks the stale bit when its B is sent, on every read of its line that
is still in the tracker and has not been served, whether it is waiting to
look up, waiting for a lock, reading the block or missing.

**Writebacks of one line leave out of eviction order.** A (v1) is evicted by
the fill of C into victim entry 1, which is not yet sent. A (v2) is placed
and evicted again into entry 0. Entry 0 is sent and acknowledged, then entry
1, and far memory ends with version 1. The specification holds a writeback
back only while an earlier one waits for its acknowledgement, not while it
waits to be sent. The fix is that victim entries of one line are sent in the
order of their evictions.

**A lookup in the cycle of the B does not see the write.** In cycle 1 a read
of A and the AW of a write of A are accepted. In cycle 2 the B is sent and
the read is looked up against the registered table, finds nothing, and sends
its block read, so it is not among the reads that the write marks. A second
read accepted in cycle 3 later matches the fill and returns version 0. The
stale rule above covers this case because it marks reads that are still
being looked up.

**A fill in the cycle of the B is placed.** A read of A misses. Its fill
arrives in the cycle in which a write of A sends its B, and the stale bit
that the write sets is not yet registered, so the fill is written as a
matching entry and queued for placement. A read accepted after the B
returns version 0. The fix is a bypass: a fill is stale when a write to its
line sends its B in the same cycle.

The pairing switch added no counterexample.

Decisions
---------

The specification is silent on these points, and the models fix them as
follows.

- Reads are looked up in tracker order. A read waiting for a lock or for a
  free staging entry holds back the lookups of later reads of every ID.
  Because the older read therefore reserves its entry first, a miss can
  never be left without an entry while later hits of its ID hold the rest.
- A read that finds no free staging entry to reserve waits and searches
  again. It does not go to the block.
- The link carries one read command a beat. When a lookup and a placement
  both want one, the lookup goes first and the placement starts in the next
  cycle.
- A miss takes ``mem_req`` ahead of a writeback in the same cycle.
- A second read of a line whose miss is still outstanding reads the block
  again and may send a second miss, as the specification says, and both
  fills are placed as clean lines unless a write made them stale.
- The merge decision, its dirty evictions and the value of ``pair_off`` that
  it used are registered together, in the cycle in which the victim buffer
  has room for those evictions. While a placement waits for room, each cycle
  decides afresh with the copy of that cycle. The design waits for two free
  entries whatever the placement evicts, so here the model is looser: it
  decides in every state in which the design decides, and in some more.
- The block is written in the cycle after the decision, and the evictions
  enter the victim buffer in that cycle. Only acknowledgements can change the
  victim buffer in between, so the room found at the decision is still
  there.

Testbench cases
---------------

Each counterexample and each collision becomes one directed case in the
testbench, with far memory and the HBM controller set to produce the order
given.

==================================================  =======================================================
Case                                                Expected outcome
==================================================  =======================================================
Read of A while the placement of A' (RAW) holds     The read returns A's latest data, from the victim
the lock and evicts dirty A                         buffer, and no miss is sent.
Write of A between two reads' block reads and       Every read accepted after the B returns the new data,
their fills, then a third read                      and neither fill is placed.
Two reads of A with one ID, the first a block       R responses in request order.
read, the second a staging hit
Read of A accepted between the AW and the last W    The read may return old data, its fill is not placed,
beat of a write of A, then a read after the B       and the later read returns the new data.
A evicted twice before the first writeback is       Writebacks leave in eviction order, and far memory
sent, far memory reordering                         ends with the newer data.
Read of A looked up in the cycle of a B to A        The read may return old data, and its fill is not
                                                    placed.
Fill of A arriving in the cycle of a B to A         The fill is returned on R and not placed. A read
                                                    after the B returns the new data.
Read in the cycle after a B with the staging        The read is served from staging with the new data.
buffer one entry short of full
Read of A after a newer copy of A is placed while   The read returns the newer copy, not the victim entry.
its old victim entry awaits acknowledgement
Write of A while a read's block read of A is in     The miss is stale, its fill goes to R only, and the
flight, the block then missing                      block keeps the write.
A evicted while its earlier writeback awaits its    The second writeback waits for the first
acknowledgement, far memory reordering              acknowledgement, and far memory ends with the newer
                                                    data.
Miss with the staging buffer full and hits of the   The hits return after the miss's fill, in order, and
same ID behind it                                   the port stalls without deadlock.
Write of A with ``pair_off`` 1 while the block      A' is written back and far memory holds its data, the
holds A and dirty A', both compressed               block holds A alone, and reads of both return their
                                                    latest data.
Read of A' from a block of A and A' written before  The read hits in the block.
``pair_off`` was set
``pair_off`` set between the decision and the       The block keeps A' as decided, A' is not written back,
block write of a placement of A that keeps A'       and the next placement evicts it (white-box: the
                                                    core's copy is forced).
==================================================  =======================================================
