Test plan
=========

Modbury-DCC is verified at two levels. The partition bench
(``tb/dcc_channel_tb.sv``) drives one ``dcc_channel`` and the top bench
(``tb/dcc_top_tb.sv``) drives ``dcc_top`` with its eight partitions, far
memory behind the east port and an HBM3 controller model on every channel.
Both benches are written from the specification (``doc/interface.rst``)
apart from the RTL. They check every response against the reference model
(``tb/dcc_ref_pkg.sv``), and at the end of each phase they compare HBM and
far memory with the latest value of every line.

Running the benches
-------------------

You choose a run by its ``+test=`` argument. The runs that sign-off makes
are listed under ``bench`` in ``designs/dcc_channel.json`` and
``designs/dcc_top.json``. To run one, give the simulator named in
``tools/README.rst`` the file list ``tb/dcc_top_tb.f`` (or
``tb/dcc_channel_tb.f``), the top module ``dcc_top_tb`` and the run's
arguments, for example ``+test=reset_sweep``. To run them all as sign-off
does, use ``signoff run signoff/dcc_top.toml --only bench --out
build/signoff/NAME``. A run prints its progress, its figures as ``FIGURE
name value``, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Sign-off makes at most twelve runs of a bench, so some runs chain two or three
tests, such as ``+test=core_reset+ring_reset``. Each test of such a run
starts from both resets and ends with its own checks, and this plan names
tests, not runs. At the partition the runs are ``workload``,
``latency+lookup_latency+sweep``, ``miss``, ``ordering``, ``errors+ring``,
``core_reset+ring_reset``, ``handshake``, ``random``,
``collisions+lock_release``, ``sweep_in_traffic``, ``write_rate`` and
``status_in_reset+status_after_ring_reset``. At the top
they are ``workload``, ``latency+sweep+hit_stream``, ``miss``,
``ring+ring_reset``, ``core_reset``, ``random``, ``collisions``,
``errors+interleave``, ``reset_sweep``, ``sweep_in_traffic``,
``write_rate`` and ``status_in_reset+ring_reset_status``.

Sign-off's bench runs the partition at its built width of 32 bytes. The
bench ``tb/dcc_channel_width_tb.sv`` (file list
``tb/dcc_channel_width_tb.f``) takes ``COMPRESS_BYTES`` as a parameter and
runs the ``write_rate`` test on the partition at another width. ``make
width-bench`` runs it at 16 and 64 bytes, in CI.

The argument ``+verilator+rand+reset+2`` makes the simulator that sign-off
uses start every register and memory from random contents. Sign-off's
gate-level runs start every run from random contents as well.

Resets at the top
-----------------

The core reset is 16 ``core_clk`` cycles long at least and the ring reset 4
``ring_clk`` cycles. A reset of N cycles is low at exactly N rising edges of
its clock. Every run of the top bench starts with both resets asserted
together from time zero at exactly these lengths, and every reset that the
bench applies later has its minimum length too.

In every run the bench checks that no port of the block takes part in a
transfer (valid and ready both 1 at an edge) while the logic behind it is in
reset. A port on which the block receives (AW, W, AR, ``hbm<k>_rx``,
``fm_rsp``, ``ring_in``) is closed from the first edge at which its reset is
seen low, because its ready falls with the asynchronous assertion. A port
that the block drives (B, R, ``hbm<k>_tx``, ``fm_req``, ``ring_out``) may
complete a transfer at that edge and is closed from the next one, once its
output register has cleared. Both stay closed up to the first edge after the
synchronized release, which is the third edge with the reset port high. In
test mode the synchronizers are bypassed and the window ends with the reset
port. To give the check something to refuse, the far-memory model offers a
fill through every core reset, the AXI managers present requests queued
during a reset from its first cycle, and the ring driver presents packets
queued during a ring reset in the same way.

=====================  ==============================================================
Run                    Resets
=====================  ==============================================================
``core_reset``         From random contents, both resets together at their minimum
                       lengths. The core reset alone in mid-traffic on every channel,
                       with a read on every channel queued during it. Both resets
                       together in mid-traffic, with a read on every channel and a
                       ring packet queued during them. The ports must stay closed
                       until the partitions are configured again.
``ring_reset``         The ring reset alone in mid-traffic with packets on the ring
                       and a packet queued during it, which must be taken at the
                       first edge after the synchronized release. The ring's
                       registers must return to their reset values while every
                       core keeps its copy. Both resets in test mode.
``reset_sweep``        Each reset alone and both together, placed at every point of
                       the settings transfer and the status transfer (below).
``ring_reset_status``  The ring reset alone as the sweeps of all eight partitions
                       end, in three trials with a core reset between them (below).
=====================  ==============================================================

The sweep writes CTRL on all eight partitions in one burst of packets, so
that the writes reach their nodes four ring cycles apart, and asserts the
resets at a chosen time after the last write has been executed. Each step
moves that time by 0.8 core cycles, so one step places the reset at eight
points of eight transfers at once. The bench takes the time at which a write
is executed from its third byte on ``ring_in`` and the ring's measured delay
of one ring cycle per node. The core reset is swept in 28 steps over every
core cycle from 8 cycles before the write to 150 cycles after it. The
settings transfer and one turn of the status transfer take a few ring cycles
each, so the window holds the whole settings transfer and several turns of
the status transfer. The ring reset is swept in steps of about one ring
cycle, and both resets together in steps of 2.4 core cycles, over the same
window. The run fails if a sweep leaves out a cycle of its window.

After each step every partition's STATUS is read until it shows no copy
pending, the core's copy loaded, and the port open exactly when a read
queued during the reset has been accepted. A core reset alone must end with
the written CTRL, both resets with every port closed, and a ring reset alone
with the core's old or new copy. Every open port must serve its read as a
miss whose far-memory address carries the partition's channel select, so a
copy taken from registers at their reset values is caught.

The ``ring_reset_status`` test sweeps blocks 0 to 127 on every partition,
started by one burst of CTRL writes, so the sweeps end about 4 ring cycles
apart in hop order. The ring reset is asserted 3, 7 or 11 blocks before the
end of channel 3's sweep, so in each trial some sweeps end before the reset,
at least one inside it and the rest after it. The core keeps its copy
through the reset, so every sweep ends and every port opens. STATUS of the
three partitions whose sweeps ended nearest the reset is read in one burst
of packets queued at the release. These reads may show the sweep busy
(0x06), done with the port open (0x1A) or 0. STATUS of every partition is then
read once more, nearest the reset first, each read queued no earlier than
16 ring cycles after the release and 12 ring cycles after the sweep's last
block left on ``hbm<k>_tx``. Those reads must show 0x1A.

Hit latency
-----------

The ``latency`` run reads one line at a time on each of the eight channels,
two lines of each encoding, with no other traffic and ``axi<k>_rready`` held
at 1. For every read it counts the cycles from the first edge at which beat 0
of the block is on the HBM pins (``hbm<k>_rx_valid`` 1) to the edge at which
the first R beat is transferred. A hit that takes more than 8 cycles fails
the run, and the run prints the maximum over all channels as ``FIGURE
hit_latency_cycles``.

The ``hit_stream`` test sends a write and then a dozen hits on every
channel, with the controller returning every block 48 cycles after its read
command. The placement's block and the hits' blocks then arrive back to
back on ``hbm<k>_rx``. A write to the other line of the pair waits for the
pair's lock and starts among the hits. The run fails if the partition
refuses a beat of the stream (``hbm<k>_rx_valid`` 1 and ``hbm<k>_rx_ready``
0), or if a hit's first R beat comes more than 2 cycles after the previous
hit's while their blocks came 2 cycles apart. Four trials send the waiting
write 0 to 3 cycles after the hits' read commands, which moves its start
across both phases of the hits' lookups. A hit whose lookup is held back by
one cycle as the write starts fails both checks, although its latency stays
within 8 cycles.

Requirements and the runs that cover them
-----------------------------------------

Bench runs are named by their ``+test=`` argument, sign-off checks as in
``signoff help checks``, and ``make`` targets as in the ``Makefile``. The
results come from the whole sign-off run of each level in the build of
3b747b5, one ``make signoff`` from a clean clone (``runs/release.rst``;
``build/signoff/dcc_channel`` and ``build/signoff/dcc_top``), and from the
project's own checks in the same run. Both whole runs pass every check
that applies (SIGNOFF PASS). Every miss that a run has found stands in
``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Requirement
     - Partition (``dcc_channel``)
     - Top (``dcc_top``)
     - Result
   * - Self-checking testbench, written from the specification apart from
       the RTL
     - every run of the partition bench
     - every run of the top bench
     - Pass at both levels.
   * - Sustained workload measuring the stated throughput, with the
       activity for power
     - ``workload``
     - ``workload`` (minimum over the channels)
     - Pass at both levels: 480.9 hit blocks and 422.5 written lines per
       1,000 cycles at the partition, 481.9 and 413.2 at the top.
   * - Hits within 8 cycles without contention
     - ``latency`` (every encoding in both slots)
     - ``latency`` (maximum over the channels)
     - Pass at both levels: 6 cycles.
   * - Hits at the link's full rate, every beat of ``hbm_rx`` taken when
       offered back to back, with a placement starting among the hits
     - not run (a top test)
     - ``hit_stream``
     - Pass at the top: no beat refused and no gap on R wider than 2
       cycles, in all four trials on all eight channels.
   * - Lookup latency, a lone read's block read command at most 5 cycles
       after its AR transfer
     - ``lookup_latency``
     - not run
     - Pass at the partition: 5 cycles in all 16 reads.
   * - A placement starts at most 8 cycles after the block write that ends
       one of 24 read-modify-writes, while the other 23 wait
     - ``lock_release``
     - not run
     - Pass at the partition: 4 cycles at most, 32 block writes.
   * - Each reset alone in mid-traffic, with an access in the first cycle
       after it
     - ``core_reset``, ``ring_reset``, ``ring``, ``status_in_reset``
     - ``core_reset``, ``ring_reset``, ``status_in_reset``
     - Pass at both levels.
   * - STATUS bits 1 to 4 after a ring reset that meets a change of the
       core's state: either state within 16 ring cycles of the release, the
       present state after that
     - ``status_after_ring_reset``
     - ``ring_reset_status``
     - Pass at both levels: 144 reads after the bound at the partition and
       24 at the top show 0x1A. Only the partition's test, with a ring
       reset of 24 ring cycles, holds the 16-cycle bound itself; at the
       top the reset has its minimum length and the 12-cycle lag sets every
       read's due time.
   * - Each reset at its minimum length, alone and together, from a random
       start state
     - ``handshake`` (random start), ``core_reset``, ``ring_reset``
     - ``core_reset`` (random start), ``ring_reset``, ``reset_sweep``
     - Pass at both levels.
   * - Each reset in each cycle of a transfer between the clocks
     - ``handshake``: every core cycle of the settings transfer after a
       ring write, and of the copy and status transfer after a core reset
     - ``reset_sweep``
     - Pass at both levels.
   * - No port accepts a transfer while the logic behind it is in reset
     - check in every run
     - check in every run
     - Pass at both levels.
   * - Testbench on RTL and on netlists
     - sign-off ``bench``, ``gatesim``
     - sign-off ``bench``, ``gatesim``
     - Pass at both levels, on the RTL and in ``gatesim`` on the netlists
       (24 of 24 items at each level).
   * - Coverage (90% of lines and branches) and mutants (26 of 30, 14 of
       20)
     - sign-off ``coverage``, ``mutants``
     - sign-off ``coverage``, ``mutants``
     - Pass at both levels: 100% of lines and branches, mutants 30 of 30
       and 20 of 20 at the partition, 29 of 30 and 20 of 20 at the top
       (``runs/mutants.rst``).
   * - Scan shift through every chain
     - ``make scan-shift-channel``
     - ``make scan-shift-top``
     - Pass on the final netlists of the release build: nine chains each, 21,449 bits
       checked at the partition and 181,661 at the top, none mismatched.
   * - Four-state reset simulation, no control output unknown after reset
     - ``make reset-x-channel``
     - ``make reset-x-top``
     - Pass on the final netlists of the release build: all 20 control outputs of the
       partition and 111 of the top known for 300 cycles after reset. The
       partition's run holds ``chain_w_in_local`` low, as it holds every
       other valid input (57f6c73).
   * - Equivalence of the netlists with the RTL
     - sign-off ``equiv``, ``make equiv`` in CI
     - sign-off ``equiv``
     - Pass at both levels, compared with ``scan_en`` at 0.
   * - Clock-domain crossings
     - sign-off ``crossings``
     - sign-off ``crossings``
     - Pass at both levels. ``core_rst_n``, and the top's ``scan_in``, are
       listed with a reason and not verified by the check.
   * - Setup and hold in every mode at SS and FF, with extracted parasitics
       and 5% OCV
     - sign-off ``slack``, ``corners``, ``parasitics``
     - sign-off ``slack``, ``corners``, ``parasitics``
     - Pass at both levels in every mode and corner: the partition by
       +25.4 ps of setup at SS and +10.0 ps of hold at FF, the top by +18.9
       ps and +2.0 ps, after the ECO stage of each level.
   * - Flat timing across the hierarchy
     - not applicable
     - ``make own-flat_timing``
     - Pass at both corners in both modes: setup +17.2 ps at SS and hold
       +1.7 ps at FF in ``func`` (``runs/release.rst``).
   * - Port budgets, skew at port registers, flat skew and insertion delay
     - sign-off ``clocks``
     - sign-off ``clocks``, ``make own-flat_clock``
     - Pass at both levels (``clocks``). ``flat_clock`` passes: insertion
       591.7 ps at SS and 427.0 ps at FF against 595, skew 64.1 ps and 48.5
       ps against 100.
   * - Slew, capacitance and fanout
     - sign-off ``electrical``
     - sign-off ``electrical``
     - Pass at both levels. The partition's ECO stage drives each output
       whose driver stood over 80 um from its pin from beside the pin, which
       removed the top's 16 slew misses on ``axi_rdata[244]``.
   * - Placement, routing, antennas, power grid and static IR drop
     - sign-off ``placement``, ``routing``, ``antenna``, ``grid``, ``ir``,
       and ``make own-ir_drop_sum`` for both levels together
     - the same
     - Pass at both levels in ``placement``, ``routing``, ``grid`` and
       ``ir``. The kit has no antenna rules, so ``antenna`` does not apply.
       The worst static drops are 0.434% (VDD) and 0.441% (VSS) at the
       partition and 1.170% and 1.127% at the top. ``make own-ir_drop_sum``
       passes: 1.604% on VDD and 1.569% on VSS for both levels together.
   * - DRC and LVS
     - sign-off ``drc``, ``lvs``
     - sign-off ``drc``, ``lvs``
     - LVS and DRC pass at both levels. An earlier release build (5d299dc)
       failed the top's ``lvs`` on one short between a top net and the
       partition's own wire beside its pins, mended by a strip of blockage
       between the partition's pin windows (``runs/clock_and_outline.rst``).
   * - Hold buffers, SLVT share and utilization
     - ``make own-cell_shares``
     - ``make own-cell_shares``
     - Hold buffers 1.68% and SLVT cells 12.18% of the flat cell area pass
       on the final layouts of the release build, and the partition's
       utilization is 54.0% on its floorplan (the check allows 53 to 55%;
       60.0% routed, reported only).
   * - Floorplan and scan targets (keep-outs, pin sides, macro orientation,
       chains, layers)
     - ``make check-floorplan``
     - ``make check-top-floorplan``
     - Pass on the placed layouts of the release build, and checked in CI on every
       landing.
   * - Protocol model checked before its RTL, each counterexample a test
     - ``make model``, and the ``collisions`` run
     - not applicable
     - Run outside CI (``doc/models.rst``).

Pairing switch
--------------

The reference model takes ``pair_off``,
and every block written to HBM is held to the rule of a change: each
placement decided before the CTRL data byte uses the old value, each one
decided after STATUS bit 0 reads 0 again uses the new value, and a
partition changes value exactly once in between. A placement's decision
lies between beat 1 of its block read on ``hbm_rx`` and beat 0 of its block
write on ``hbm_tx``, and the bench orders decisions by their block writes.
The checks of the switch go into the tests below.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Clause
     - Partition
     - Top
     - Result
   * - CTRL bit 2 written and read back; the bring-up probe (0x04 with the
       port closed, read back, then the real setting)
     - ``ring``
     - ``ring`` (the switch set on the odd channels only)
     - Pass. Release 1.2's RTL fails it (the probe reads 00).
   * - With the switch on, a write to one line of a pair evicts its dirty
       partner, far memory then holds the partner's data, the block holds
       the new line alone, reads of both lines return their latest data; a
       clean partner is dropped; blocks holding two lines from before the
       switch still hit
     - ``miss``
     - ``miss``
     - Pass. RTL that ignores the switch fails it.
   * - The switch changed from 0 to 1 and back in mid-traffic, each block
       write against the rule above on every partition, with placements
       on both sides of each change
     - ``random``
     - ``random``, on every channel
     - Pass. RTL that switches 255 cycles late, or returns to the old
       value, fails it.
   * - After a core reset the setting comes back from CTRL
     - ``core_reset``
     - ``core_reset``
     - Pass. RTL that leaves the core's copy at 0 after a core reset
       fails it.
   * - A merge decision registered in the cycle in which the core's copy
       lands (white-box, the core's copy forced from three edges before
       the decision to three after)
     - ``make whitebox``
     - not applicable
     - Pass, 8 trials: a copy landing 1 to 3 edges before the decision
       evicts the partner, one landing on its edge or after keeps it. Its
       twin ``make whitebox-wrong`` expects the opposite and fails.
   * - Throughput with the switch off, and with it on (paired writes on
       every channel, and the two lines of one pair rewritten in turn)
     - ``workload``
     - ``workload``
     - See below.
   * - Hits within 8 cycles on every channel
     - ``latency``
     - ``latency``
     - 6 cycles at both levels.

The workload has its phases with the switch off and two more with it on.
Far memory answers every cycle in those two phases.

==========================================  ==========  ==========================
Figure (lines or blocks per 1,000 cycles)   Partition   Top (slowest channel)
==========================================  ==========  ==========================
``hit_blocks_per_kcycle``                   480.9       481.9
``write_lines_per_kcycle``                  422.5       413.2
``paired_write_lines_per_kcycle``           290         146.8
``alternating_write_lines_per_kcycle``      25          21.4
==========================================  ==========  ==========================

The paired phase at the top is held by the eastbound chain at one beat a
cycle: its 2,560 writeback beats took about 2,700 cycles. The figure counts
to the last block write, when about 20 writebacks a channel still wait in
the chain, so it reads above the specification's bound of about 125. The
alternating phase waits for each block's read on the HBM link before the
next line of the same pair can be placed, about 40 cycles a line, so the
writeback's round trip does not limit it. The partition's bench has no
shared chain, so its paired figure is its own placement rate less the
evictions.

Sweep, write rate and status in a core reset
--------------------------------------------

Three tests and a monitor cover the rules of a sweep asked for on a running
channel, the write rate and STATUS during a core reset. Each test failed on
the RTL before commit 085b718 and passes on the RTL as it stands.

The HBM model of every channel holds a monitor in every test of both
levels. It checks that each block write is two consecutive write beats with
``hbm_tx_last`` 0 then 1 and one index, and that a placement's block write
(any metadata set) has a read command of its block since that block was
last written. The sweep's empty blocks need no read.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Test and what it drives
     - Checks
     - Before the repairs
     - Now
   * - ``sweep_in_traffic``: SWEEP_LAST 8 and CTRL 0x01, 96 writes to
       blocks 0 to 15 with reads, the controller model at 10 to 48 cycles,
       then CTRL 0x03 or 0x07 written 10 to 160 cycles into the stream (six
       trials at the partition, four on channels 0 and 5 at the top), a
       core reset between trials, and every line read back
     - The monitor, STATUS at the end (loaded, sweep done, open), nine
       swept blocks, the port closed while the sweep runs, and the
       reference model, which lets a line of a swept block return its last
       write or far memory's copy
     - Fails at both levels: a placement's block written after the sweep
       had written it, and a lone beat 1
     - Pass at both levels
   * - ``write_rate``: 1,600 single-line writes to distinct empty blocks
       with every B taken at once and no reads, the controller always
       ready and answering in the cycle after each read command; then 800
       with the controller model
     - Block writes on ``hbm_tx`` per 1,000 cycles, leaving out 300 cycles
       at each end: at least 97% of the nominal rate (485 at 32 bytes),
       and 240 with the model
     - Fails at both levels: 333.5
     - 500.0 at both levels; 429.3 (partition) and 424.7 (top) with the
       model
   * - ``write_rate`` in ``make width-bench`` at 16 and 64 bytes
     - As above: 242.5 at 16 and 485 at 64
     - Fails: 200.0 at 16 and 333.5 at 64
     - 250.0 at 16 (250.0 with the model) and 500.0 at 64 (426.8)
   * - ``status_in_reset``: an open channel in traffic, the core reset held
       for about 160 ring cycles, STATUS read every few ring cycles (every
       partition in turn at the top)
     - Bits 1 to 4 read 0 from 12 ring cycles after the assertion; after
       the release bit 0 clears, the port opens again, a read queued during
       the reset is taken, and STATUS reads 0x12
     - Fails at both levels: 0x13 on every read in the reset
     - Pass at both levels

The monitor's placement check passes any read of the block since its last
write, so a lookup's read would hide a placement that skipped its own. The
rule that no block read command is pending when the sweep starts is not
checked at the pins, where a placement's read and a lookup's look alike.

Placement start, lookup latency and STATUS after a ring reset
-------------------------------------------------------------

Three partition tests hold the channel to bounds of the specification: a
placement starts at most 8 cycles after the block write that ends one of 24
read-modify-writes in progress, a lone read sends its block read command at
most 5 cycles after its AR transfer (the lookup latency), and after a ring
reset STATUS shows the present state from 16 ring cycles after the reset
ends, on top of the 12 that bits 1 to 4 may lag the core.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Test and what it drives
     - Checks
     - Result
     - Mutant it answers
   * - ``lock_release`` (run ``collisions+lock_release``): 56 single-line
       writes to empty blocks with the blocks held, then the blocks let
       out one at a time, oldest first, 32 times
     - 24 placements start while the blocks are held. After each block
       write the next placement's block read command is transferred on
       ``hbm_tx`` within 8 cycles, while the other 23 blocks are still
       held. HBM at rest
     - Pass, 4 cycles at most
     - ``dcc_first_one.sv`` line 27: no placement starts after the 11th
       block write
   * - ``lookup_latency`` (run ``latency+lookup_latency+sweep``): 16 lone
       reads of preloaded blocks, each after a write has been placed and
       the links have rested for 200 cycles, offered at four phases, the
       controller always ready
     - Each read's block read command is transferred at most 5 cycles
       after its AR transfer
     - Pass, 5 cycles in every read
     - ``dcc_hazard.sv`` line 173: 6 cycles in 6 of the 16 reads
   * - ``status_after_ring_reset`` (run
       ``status_in_reset+status_after_ring_reset``): 72 sweeps of blocks 0
       to 127, each after a core reset, with a ring reset asserted in
       steps of 4 core cycles from 15 ring cycles before the sweep's end to
       11 after it, each step once with a reset of 4 ring cycles and once
       with one of 24, and STATUS read about every 6 ring cycles from the
       release on
     - A read queued 16 or more ring cycles after the release and 12 or
       more after the sweep's last block write reads 1A in bits 1 to 4.
       Earlier reads may show 06 (loaded and busy), 1A or 00, the reset
       value
     - Pass: 144 reads checked. Earlier, 50 reads showed 06, up to 6 ring
       cycles after the release and 31 after the sweep's end, and the
       first read after each release read 00. With the bound set to 6
       ring cycles the test fails on 24 reads of 06
     - None (review case F2)

Results
-------

The top bench's twelve runs pass in the whole sign-off run, in 24.9
seconds together (23.4 in the f162b41 build's run, before the tests
``hit_stream`` and ``ring_reset_status``), and reach every line and branch
of the RTL. The mutants check catches 29 of
30 mutants over all modules and 20 of 20 in control logic, against bars of
26 and 14. The one survivor inverts a field bit that nothing reads, and
``runs/mutants.rst`` explains it. The partition bench's twelve runs pass as
well, in 9.4 seconds together, and reach every line and branch; its
mutants check catches 30 of 30 and 20 of 20. The white-box run, its wrong
twin and the width bench ran in a dry run of CI on the same commit.

Checks that the top bench makes were each seen to fail once on a bad input,
in a run that was not kept.

======================================  ==========================================
Check                                   Bad input and what failed
======================================  ==========================================
No transfer in reset                    ``ring_in_ready`` and ``fm_rsp_ready``
                                        without their reset gate: ``ring_reset``
                                        and ``core_reset`` fail on a ``ring_in``
                                        and an ``fm_rsp`` transfer in reset.
Resets from random contents             The ring node's head register without its
                                        reset: ``core_reset`` passes from zeros and
                                        fails from random contents on a ``ring_out``
                                        transfer in reset.
First ring access after a reset         A third stage in the reset synchronizer:
                                        ``ring_reset`` fails, the first byte taken
                                        at edge 4 after the release.
Both resets close every port            CTRL reset to 01: ``core_reset`` fails on
                                        misses with channel select 0 after both
                                        resets, and ``reset_sweep`` on ports open
                                        after both resets.
Sweep outcome                           The core asks for no copy after its reset:
                                        ``reset_sweep`` fails on STATUS 00 with
                                        the port closed.
Sweep window                            Steps of one core cycle: the sweep left
                                        out 4 cycles of its window.
Hit latency                             R ready at 30%: ``latency`` fails with
                                        hits of 9 to 20 cycles.
Stale fills                             The stale flag of staging entry 59
                                        inverted each cycle: ``miss`` fails on
                                        old lines left in their blocks.
Hits at the link's rate                 Sign-off's mutant 104 (the staging head
                                        marked stale after its last line is
                                        taken): ``hit_stream`` fails on a refused
                                        ``hbm2_rx`` beat and a 3-cycle gap on R.
STATUS after a ring reset               Sweep done dropped from the ring side's
                                        copy of the status: ``ring_reset_status``
                                        fails on 0x12 in the burst and in 16
                                        reads after the bound.
======================================  ==========================================

The ``ring_reset_status`` check was not seen to fail on a late STATUS. With
both of its bounds set to 0 in a copy of the bench it still passed, because
each read reaches its partition some ring cycles after it is queued and the
ring reset has its minimum length. The 16-ring-cycle bound is held only by
the partition's ``status_after_ring_reset``, which fails with its bound set
to 6.
