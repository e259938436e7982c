Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan added cases
S1 to S5. Each row gives the failing case, its severity, the fix that the
specification (``doc/plan.rst`` and ``doc/interface.rst``) now carries, and
the test or run that covers it. Bench runs are named by their ``+test=``
argument.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A dirty line evicted from channel 27 needs address bits [12:7] = 27
       for its writeback, but the block stores only tag and index and the
       partitions are identical, so the writeback lands on another channel's
       line.
     - Serious
     - A 6-bit ``CHSEL`` register in each partition's ring node, written
       before traffic, rebuilds bits [12:7] of every miss and writeback.
     - ``miss``: dirty evictions under two CHSEL values, addresses checked
       at the memory link.
   * - R2
     - Write A is staged behind ten lines when its B is sent. A read of A in
       the next cycle finds no lock and no victim entry, reads the old block
       and returns old A.
     - Serious
     - Every staged line's address is in a 64-entry table that every read
       searches; a match is served from staging.
     - ``ordering``: a read in the cycle after B with staging nearly full.
   * - R3
     - Sixteen tracker entries give at most 16/(L+6) blocks a cycle, 242 per
       1,000 cycles at a round trip of 60.
     - Serious
     - 32 block reads in flight, miss tags spent only on misses, and a
       round-trip bound of 58 cycles in the specification.
     - ``workload``: ``hit_blocks_per_kcycle`` with the HBM model at 10 to
       48 cycles.
   * - R4
     - Block {A dirty, B}. An incompressible B' evicts A to the victim
       buffer, and a newer A'' is placed in the block. A read of A still
       matches the victim entry and returns old A.
     - Serious
     - Placing a line stops its victim entry from matching reads; its
       writeback goes on.
     - ``miss``: the two-line ping-pong with one incompressible line.
   * - R5
     - A read of A misses, a write A' is accepted and placed while the fill
       is in flight, and the late fill overwrites A'.
     - Serious
     - Outstanding misses keep their line address; a write to the line marks
       the miss stale, and a stale fill goes to R only.
     - ``miss``: a write between a miss and its fill, then a read.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - A core reset alone leaves the HBM and far-memory partners holding
       answers. The next HBM block is taken for the wrong request, and a
       reused miss tag takes an old fill.
     - Serious
     - The partners on the AXI, HBM and far-memory ports are reset by
       ``core_rst_n`` with the block and drop outstanding transactions. The
       integration notes state it as a requirement on the chip.
     - ``core_reset``: reset in mid-traffic, then an access in the first
       cycle after it.
   * - R7
     - A 46 um gap leaves 3 um beside the keep-out on each side, about 145
       vertical tracks for 309 chain wires, and the top cannot route east
       over a partition.
     - Serious
     - A 60 um gap, leaving 10 um a side where 7 are needed.
     - Global route of the top with no overflow at the gap; the floorplan
       check of the gap width.
   * - R8
     - With toggle crossings, a ring reset alone flips the toggle and the
       core executes a write of zeros; a core reset alone replays the last
       write; writes during a core reset are lost.
     - Serious
     - A four-phase request and acknowledge handshake of the whole setting
       set, writes pending until acknowledged, a full copy requested after a
       core reset with AXI closed until it arrives, and a ring reset that
       leaves the core's copy alone.
     - ``handshake``: each reset alone in each cycle of a transfer, from a
       random start state; ``ring_reset``.
   * - R9
     - A victim entry freed when the station accepts the writeback, while far
       memory reorders: a following read of the line returns old data.
     - Serious
     - Far memory acknowledges writes on ``fm_rsp_``, and the entry is freed
       only on the acknowledgement.
     - ``miss``: a far-memory model that reorders, and a read right after
       the writeback.
   * - R10
     - The ring cannot refuse a byte, so a node still in reset drops the
       header of the first packet, and its next byte is taken as a header.
     - Serious
     - A valid/ready ring with a start-of-packet flag, ready low in reset,
       and bytes dropped after reset until a start of packet.
     - ``ring``: an access in the first ring cycle after the ring reset.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The 309-wire chain does not fit the south channel's tracks with cells
       in it.
     - Serious
     - North and south channels placement-blocked but for port buffers and
       the stations (S5), about 770 horizontal tracks; a wider gap (R7).
     - The top's global-route overflow; the channel-width check.
   * - R12
     - Staging (93.6 um) and victim (134.4 um) stacks in one column need
       228 um against 205.
     - Serious
     - Staging at the north-west with pins east, victims at the south-east
       with pins west, both flush with the edge.
     - The floorplan check of macro placement and orientation.
   * - R13
     - A buffer at every port (about 11,600 at the top, 1,900 a partition)
       doubles the top's cell count.
     - Serious
     - The plan counts them, and the partition is planned from its first
       synthesis.
     - Cell counts at synthesis and placement in ``runs/``.
   * - R14
     - 50 ps of hold on 1,104 macro inputs a partition at five buffers an
       input is 9.3% of cell area before scan.
     - Serious
     - SRAM clock pins hung on the register tree, clocked 30 to 40 ps ahead
       of their feeding flops.
     - The hold-buffer area script at both levels.
   * - R15
     - 480 hit blocks and 240 written lines per 1,000 cycles need 1,200
       beats on a link of 1,000.
     - Minor
     - Separate read-hit and write phases, each with its own figure.
     - ``workload``.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - HBM contents are undefined at power-up. The first read-modify-write
       of an unused block finds random valid, dirty and tag bits, and
       writes garbage back over a good line in far memory; a first read can
       hit garbage. A bench whose HBM starts at zero passes.
     - Serious
     - A sweep, started over the ring, writes empty blocks to indices 0 to
       ``SWEEP_LAST``; AXI stays closed until it is done, and STATUS shows
       it.
     - ``sweep``: an HBM model with random contents.
   * - S2
     - A read of A is accepted and its block requested. A write to A is
       accepted while the block is in flight, when no miss exists yet to
       mark stale. The block misses, the write is placed, and the old fill
       is placed over it.
     - Serious
     - Every accepted write is compared with every block read in flight as
       well as the outstanding misses, and the stale mark is carried into
       the miss.
     - ``miss``: a write while the block read of its line is in flight.
   * - S3
     - Writeback W1 of A is sent but not acknowledged. A newer A is placed
       and then evicted, and W2 is sent. Far memory performs W2 and then
       W1, and the next read returns the older A.
     - Serious
     - A writeback is not sent while an earlier writeback of the same line
       is unacknowledged.
     - ``miss``: a far-memory model that performs the two writebacks in
       reverse order.
   * - S4
     - Staging is full of writes to one block index. A read miss needs a
       staging entry, and 31 same-ID hits queue behind it, filling the R
       queue and stopping ``hbm_rx``, so the staged write's block never
       returns and no entry is freed.
     - Serious
     - Each read reserves a staging entry before its block read is issued
       and frees it on a hit; writes use only unreserved entries.
     - ``ordering``: the case as stated, which must complete.
   * - S5
     - With stations in the vertical channels, the incoming chain, the
       outgoing chain and the partition's link (924 wires) cross a channel's
       12 um mouth, which has about 540 tracks; 615 wires climb beside the
       keep-out where 10 um allows about 450.
     - Serious
     - Each eastbound station is placed in the south channel under its
       partition's ``mem_req_`` pins, and each westbound station in the
       north channel over its ``mem_rsp_`` pins, with the placement block
       lifted there. Partition 5's packets join the chain west of the
       keep-out, so only the 309 chain wires climb.
     - The top's global-route overflow; the floorplan check of station
       regions.

Closure review
--------------

After the first full pass the plan gained its closure changes (the chains
through the partitions, insertion budgets, port register arrival). A
reading of those changes against the first pass's records, working cases
from the kit's tables, gave cases C1 to C4. Its delays are estimates, since
nothing was run for it; the runs named below measure them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The staging stack blocks the west edge from 186 to 280 um and the
       victim stack the east edge from 0 to 134 um, so only 51 um is free
       on both edges for about 880 chain and link pins that must face
       their partners across each channel; spread over the free halves,
       300 to 600 wires would climb inside each 12 um vertical channel.
     - Serious
     - Chain and link pins on M6, which passes over the macros, one slot
       per bit at the same height on both edges from 19.5 um to the top;
       the partition takes its fills from ``chain_w_in_*`` inside, so the
       263 ``mem_rsp_*`` pins go.
     - The floorplan check (each feedthrough pin faces its partner, in bit
       order; ``chain_facing`` case); the top's global route with its
       overflow per channel (``runs/route_dcc_top.rst``).
   * - C2
     - The trunk's floor is about 330 ps and a partition tree with the
       clock-gate wrapper's ICGx1 about 270 ps, since an ICGx1 cannot
       drive a 40-flop cluster within the 60 ps clock slew; 600 ps misses
       595.
     - Serious
     - Budgets derived level by level from the library at SS (555 ps in
       all); a trunk of BUFx12f SLVT every 150 um on 0.16 um wide M6 and
       M7, its east-west runs on a lane without rails in the north strip;
       every clock gate split into copies of at most 40 flops and sized to
       ICGx8DC, so that it drives its flops directly.
     - ``runs/clock_budget.rst``; the partition's tree report; the flat
       clock report at SS and FF (``runs/trunk_lane.rst``).
   * - C3
     - Clocking the link input registers 35 ps early erases the staging
       SRAM pins' lead, and the SRAMs' 50 ps hold then needs about five
       buffers on each of 512 data pins.
     - Serious
     - Port registers at the mean arrival; SRAM clock pins 30 to 40 ps
       ahead of their feeding registers; no early clock on the link input
       registers.
     - The hold buffers by endpoint group of the partition's routed run;
       the flat skew.
   * - C4
     - Stations 0, 2, 4 and 6 pass the next station's ready through, so
       the ready crosses two partitions and three stations in one cycle
       (about 968 ps at SS against 943).
     - Serious
     - Every eastbound station is built with its skid register, and the
       ready that it sends upstream comes from its own registers.
     - The top's setup at SS on the ready paths; the flat timing run.

Pairing switch (release 1.3)
----------------------------

The functional ECO that adds CTRL bit 2 (``pair_off``) to release 1.2 was
reviewed in the same way: the plan's ECO section against the
specification, the RTL and the sign-off command's help. The switch is part
of the RTL and testbench since release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the switch on and eight channels writing both lines of their
       pairs, every second placement evicts a dirty partner: 1,920 chain
       beats per 1,000 cycles against 1,000, so each channel gets about
       125 lines. The workload wrote one line of empty blocks and could not
       show it, and a switch-on figure under ``write_lines_per_kcycle``
       would be held to 240.
     - Serious
     - 240 lines per 1,000 cycles apply with the switch off; the
       specification states both switch-on bounds; the workload adds a
       paired phase and an alternating phase with figures of their own.
     - ``+test=workload`` at both levels (``paired_write_lines_per_kcycle``
       and ``alternating_write_lines_per_kcycle``).
   * - E2
     - The rule for a change in mid-traffic hung on the core's copy, an
       internal event some 14 core cycles after the ring write, which the
       ports cannot see and the reference model cannot predict.
     - Serious
     - The rule is stated at the ports (old value before the CTRL data
       byte, new value once STATUS bit 0 reads 0, one change point per
       partition); the same-cycle case is a white-box run; after a core
       reset the setting comes back from CTRL.
     - ``+test=random`` at both levels on every channel; ``make
       whitebox`` (white-box, forces the core's copy from three edges
       before a merge decision to three after); ``+test=core_reset``.
   * - E3
     - A NAND2 on the merge decision cannot become a NAND3 in place, so
       the ECO would remove a placed cell or lengthen the path from the
       block's metadata.
     - Minor
     - A new gate on the encoding term of ``partner_keep``, which comes
       from the compressor's output register.
     - The ECO configuration's ``frozen`` check with placement kept (no
       cell moved or removed); the merge decision's setup in
       ``runs/eco_pair_off.rst``.
   * - E4
     - Writing CTRL to 0x04 to probe a running channel starts a copy,
       which closes its port and changes its pairing.
     - Minor
     - The probe runs during bring-up with the port closed, then the real
       setting is written; the integration notes say so.
     - ``+test=ring`` at both levels (the bring-up probe).

Repairs of release 1.4
----------------------

The repairs of the sweep on a running channel, the write rate and STATUS
during a core reset (commit 085b718) were read against the specification
and the RTL in the same way, with cases worked cycle by cycle and short
simulations of the partition at 16, 32 and 64 bytes and of the ring node
alone. Overlapping write groups, the staging head's hand-over, the
compressor's read-ahead and STATUS in a core reset held in every case
tried.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A sweep has started with SWEEP_LAST 0x3FFF; a ring reset and a CHSEL
       write then copy CTRL 0 to the core. Placements were held only while
       the core's sweep bit was set, so 16 of them started while the sweep
       ran, and their writes put the blocks back as they were before it.
     - Minor
     - Placements are held for every cycle in which the sweep is busy
       (e3f475c).
     - ``+test=sweep_in_traffic`` at both levels, with the sweep bit
       withdrawn during the sweep.
   * - F2
     - A ring reset while the core changes state: at the release the ring
       side takes the status that the core offered before the reset, and
       STATUS showed it up to 53 ring cycles after the core's change (the
       same before the repairs).
     - Minor
     - None in the RTL. The specification bounds the lag after a ring
       reset from the reset's end: bits 1 to 4 may show the state from
       before it, or 0, for up to 16 ring cycles after it ends, two turns of
       the status handshake (the probe read the new state 12 ring cycles
       after the release).
     - ``+test=status_after_ring_reset`` at the partition and
       ``+test=ring_reset_status`` at the top.
   * - F3
     - The test ``sweep_in_traffic`` read STATUS as soon as the sweep's
       last block was on the link, while the bits may follow the core 12
       ring cycles late; it failed once at 16 bytes.
     - Minor
     - The test reads STATUS after the allowed lag.
     - ``+test=sweep_in_traffic``.

Release 1.5 layout
------------------

The taller partition outline, the SRAM clock feeds and the one-stage climb
of the west channel were read against the requirements and the plan in the
same way, with the clock and area figures worked from the plan's tables.
The block outline (912.8 x 310.0 um, 2.9:1), the channel widths, the
keep-out's clearance below the lowest chain pin and the pin sites held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The taller partition lengthens the tree's run from the pin to the
       middle by 3 um and the climb by 3 um, about 2 to 4 ps by the plan's
       tables, on an insertion that already read 598.8 ps against 595.
     - Minor
     - The SRAM feeds take the macros' wire off the tree nets, which
       brings the partition's latest flop 16 ps earlier, and the climb
       stays one stage. The budget table gives the longer run.
     - ``make signoff``, ``flat_clock``.
   * - L2
     - The feed buffer adds a stage to each SRAM's clock path, so at the
       same tree net the SRAM pins lose 7 ps or more of their lead, and
       one net higher they lead by 48 to 66 ps, past the 60 ps window.
     - Minor
     - None. The hook picks each macro's net by the arrival that it
       measures, with the feed counted, and the ECO stage delays any
       macro more than 50 ps early. The SRAM pins lead their flops by
       17.3 to 40.6 ps in the flat run, and hold is met at both levels.
     - ``make signoff``, ``flat_clock`` and sign-off ``slack``.
   * - L3
     - At 160 um the climb's far slew is estimated at 56 ps against the
       plan's 60 ps, and the trunk as routed has run 9 to 11% slower than
       the tables.
     - Minor
     - None. The climb's far end, at the input of ``clock_trunk_corner``,
       reads 46.3 ps at SS with sign-off's parasitics.
     - A flat session at SS on sign-off's parasitics (this figure);
       sign-off ``electrical`` for the library limits.
   * - L4
     - 54.0% at the floorplan leaves no margin, and placed and routed
       the partition is 58 to 62% full once the tree, repairs and port
       buffers are added.
     - Minor
     - The plan states that the 54% is the floorplan's, as the outline is
       sized. The own check reads the floorplan against 53 to 55%, and
       the routed figure is reported beside it.
     - ``make signoff``, ``cell_shares``.
