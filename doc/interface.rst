Modbury-DCC interface
=====================

Modbury-DCC sits between the NoC and four HBM3 stacks of the accelerator and
uses eight HBM3 channels as a compressed cache in front of far memory. This
document gives what you see at the ports and registers of the channel
partition ``dcc_channel`` and of the top level ``dcc_top``, exactly enough to
build a testbench or a reference model from. Timing, floorplan and clocking
are in the plan (``doc/plan.rst``).

Every time below is counted in rising edges of ``core_clk`` unless a ring
clock is named. A transfer on a valid/ready interface takes place at a rising
edge where both valid and ready are 1. Once valid is 1 it stays 1, with its
payload unchanged, until the transfer.

Addresses and the block format
------------------------------

Addresses are byte addresses of 48 bits. The cache works on 64-byte lines.

============  ===========================================================
Bits          Use
============  ===========================================================
[5:0]         Byte in the line. Must be 0 in every accepted request.
[6]           Line of the 128-byte pair: 0 is the even line, 1 the odd.
[12:7]        Channel select, decoded by the NoC. The partition ignores
              these bits on AXI and sends its ``CHSEL`` register in their
              place on the memory link.
[36:13]       Block index, 24 bits. One HBM3 channel holds 2^24 blocks.
[47:37]       Tag, 11 bits.
============  ===========================================================

A block is 72 bytes (576 bits), stored at one block index and carried as two
288-bit beats. Beat 0 holds bytes 0 to 35 and beat 1 bytes 36 to 71. Byte n of
a beat sits in bits [8n+7:8n], and every multi-byte field is little-endian.

==============  ==================================================
Bytes           Content
==============  ==================================================
0 and 1         Slot 0 metadata (the even line)
2 and 3         Slot 1 metadata (the odd line)
4 to 7          Reserved, written as 0 and ignored on reading
8 to 39         Slot 0 payload, 32 bytes
40 to 71        Slot 1 payload, 32 bytes
==============  ==================================================

Each 16-bit slot metadata field is laid out as follows.

=======  ========  =====================================================
Bits     Field     Meaning
=======  ========  =====================================================
[0]      valid     The slot holds a line.
[1]      dirty     The line is newer than far memory's copy.
[12:2]   tag       Address bits [47:37] of the line.
[15:13]  enc       Encoding, from the table below.
=======  ========  =====================================================

A block holds at most two lines, and both have the same tag. A line in
encoding ``RAW`` uses the whole payload (bytes 8 to 71), whichever slot its
metadata is in, and the other slot is then invalid. A block whose metadata
is all zero is empty. The sweep (see `Initialization`_) writes all-zero
blocks. An invalid slot of a block that a placement writes has its metadata
written as 0, and its payload too unless the block holds a RAW line.

Encodings
~~~~~~~~~

A line is treated as eight 64-bit words w0 to w7 (w0 holds line bytes 0 to 7)
or as sixteen 32-bit words v0 to v15. The base is always the first word, so
its own delta is 0 and is still stored. A delta is the word minus the base,
modulo 2^64 or 2^32, and it fits when it equals the sign extension of its low
byte (or low two bytes).

=====  ========  ==================================  ==========================
enc    Name      Condition                           Slot payload, from byte 0
=====  ========  ==================================  ==========================
0      ZERO      All 64 bytes are 0                  Nothing; bytes are 0
1      REPEAT    w0 to w7 are equal                  w0 in bytes 0 to 7
2      B8D1      Every delta of w fits in 1 byte     w0 in bytes 0 to 7, then
                                                     eight 1-byte deltas in
                                                     bytes 8 to 15
3      B8D2      Every delta of w fits in 2 bytes    w0 in bytes 0 to 7, then
                                                     eight 2-byte deltas in
                                                     bytes 8 to 23
4      B4D1      Every delta of v fits in 1 byte     v0 in bytes 0 to 3, then
                                                     sixteen 1-byte deltas in
                                                     bytes 4 to 19
5      RAW       Always                              The whole line, in block
                                                     bytes 8 to 71
6, 7   Reserved  Never written                       A slot with enc 6 or 7 is
                                                     read as invalid
=====  ========  ==================================  ==========================

Unused payload bytes of a compressed slot are written as 0. When several
encodings apply, the compressor takes the first of ZERO, REPEAT, B8D1, B4D1,
B8D2 and RAW that applies, so every line has exactly one encoded form, and a
testbench can compare whole blocks.

Channel partition ports
-----------------------

``dcc_channel`` has the parameter ``COMPRESS_BYTES`` (16, 32 or 64 bytes
examined per cycle), which changes how many cycles the compressor takes and
nothing else that you see at the ports.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ======  ===============================================
Port            Dir    Width   Use
==============  =====  ======  ===============================================
core_clk        in     1       Core clock, 943 ps
ring_clk        in     1       Configuration ring clock, 5.0 ns, asynchronous
                               to ``core_clk``
core_rst_n      in     1       Core reset, active low, asynchronous assertion
ring_rst_n      in     1       Ring reset, active low, asynchronous assertion
scan_en         in     1       Scan shift enable; opens the clock gates
test_mode       in     1       Test mode: reset synchronizers bypassed
scan_in         in     9       Chains 0 to 7 on ``core_clk``, chain 8 on
                               ``ring_clk``
scan_out        out    9       Chain outputs
==============  =====  ======  ===============================================

AXI4 subordinate (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is an AXI4 subordinate with 48-bit addresses, 256-bit data and 6-bit
IDs. The signals not listed (lock, cache, protection, QoS, region, user) are
absent, and a manager may tie them off.

=============  =====  =====  =============  =====  =====
Port           Dir    Width  Port           Dir    Width
=============  =====  =====  =============  =====  =====
axi_awvalid    in     1      axi_arvalid    in     1
axi_awready    out    1      axi_arready    out    1
axi_awid       in     6      axi_arid       in     6
axi_awaddr     in     48     axi_araddr     in     48
axi_awlen      in     8      axi_arlen      in     8
axi_awsize     in     3      axi_arsize     in     3
axi_awburst    in     2      axi_arburst    in     2
axi_wvalid     in     1      axi_rvalid     out    1
axi_wready     out    1      axi_rready     in     1
axi_wdata      in     256    axi_rid        out    6
axi_wstrb      in     32     axi_rdata      out    256
axi_wlast      in     1      axi_rresp      out    2
axi_bvalid     out    1      axi_rlast      out    1
axi_bready     in     1
axi_bid        out    6
axi_bresp      out    2
=============  =====  =====  =============  =====  =====

HBM block link (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outgoing link carries block writes and block read commands to the
channel's HBM3 controller. One beat can carry a write beat, a read command,
or both.

=====================  =====  =====  ==============================================
Port                   Dir    Width  Use
=====================  =====  =====  ==============================================
hbm_tx_valid           out    1      Beat valid
hbm_tx_ready           in     1      Controller ready
hbm_tx_write           out    1      The beat carries write data
hbm_tx_write_index     out    24     Block index of the write
hbm_tx_data            out    288    Write data, beat 0 then beat 1
hbm_tx_last            out    1      The beat is beat 1 of the write
hbm_tx_read            out    1      The beat carries a read command
hbm_tx_read_index      out    24     Block index to read
hbm_rx_valid           in     1      Read data valid
hbm_rx_ready           out    1      Partition ready
hbm_rx_data            in     288    Read data, beat 0 then beat 1
hbm_rx_last            in     1      The beat is beat 1 of a block
=====================  =====  =====  ==============================================

A block write is two consecutive write beats, beat 0 with ``hbm_tx_last`` 0
and beat 1 with it 1, and the same index on both; no other write beat comes
between them. ``hbm_rx_last`` is not checked: the partition counts beats. The
controller executes commands in link order: a read command
returns the block as written by every write whose beat 1 was transferred in
an earlier beat or in the same beat. Blocks come back on ``hbm_rx`` in the
order of their read commands, as two beats.

The partition keeps up to 32 block reads outstanding. It sustains one block
every two cycles on ``hbm_rx`` as long as the controller returns beat 0 of
each block within 58 cycles of its read command (the round-trip bound). The
testbench's controller model returns beat 0 from 10 to 48 cycles after the
command. The controller may return beat 0 in any cycle after the read
command and pause between the two beats of a block, and far memory may
answer in any cycle after a request.

Memory link to the top (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Misses and writebacks leave on ``mem_req`` on the east edge, facing the
top's station for this channel. Fills and write acknowledgements arrive on
the westbound chain (see `Transport chain feedthroughs`_), marked by
``chain_w_in_local``.

=================  =====  =====  ======================================================
Port               Dir    Width  Use
=================  =====  =====  ======================================================
mem_req_valid      out    1      Request beat valid
mem_req_ready      in     1      Top ready
mem_req_write      out    1      1 for a writeback, 0 for a miss
mem_req_addr       out    42     Line address, bits [47:6]
mem_req_tag        out    4      Miss tag, or writeback tag
mem_req_data       out    256    Writeback data, beat 0 then beat 1
mem_req_last       out    1      Last beat of the request
=================  =====  =====  ======================================================

A miss is one beat with ``mem_req_last`` 1. A writeback is two consecutive
beats with the same address and tag, beat 0 (line bytes 0 to 31) first. Miss
tags and writeback tags are separate sets of 16: a partition has at most 16
misses and 16 writebacks outstanding.

A response beat for this channel is a cycle with ``chain_w_in_local`` 1. It
has no ready and is always accepted, into the port register next to the
pins. ``chain_w_in_write`` is 1 for a write acknowledgement and 0 for fill
data, ``chain_w_in_tag`` is the tag of the request answered, and
``chain_w_in_last`` marks the last beat. Far memory answers each request
once, in any order: a miss with two fill beats in consecutive cycles (beat 0
in ``chain_w_in_data`` first, ``chain_w_in_last`` on beat 1), and a
writeback with one acknowledgement beat. ``chain_w_in_valid`` and
``chain_w_in_channel`` are not read by the partition.

Transport chain feedthroughs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's two transport chains cross every partition on these ports. Each
output equals its input in the same cycle: the path from pin to pin holds
buffers and wire, and no register or logic. The partition never drives the
eastbound chain and only reads the westbound one as described above.

The eastbound chain carries misses and writebacks of the channels further
west towards the far-memory port. Its ready travels the other way.

====================  =====  ====================  =====  =====  =================================
West edge             Dir    East edge             Dir    Width  Use
====================  =====  ====================  =====  =====  =================================
chain_e_in_valid      in     chain_e_out_valid     out    1      Beat valid
chain_e_in_ready      out    chain_e_out_ready     in     1      Ready of the station to the east
chain_e_in_write      in     chain_e_out_write     out    1      1 for a writeback, 0 for a miss
chain_e_in_last       in     chain_e_out_last      out    1      Last beat of the request
chain_e_in_addr       in     chain_e_out_addr      out    42     Line address, bits [47:6]
chain_e_in_tag        in     chain_e_out_tag       out    4      Tag of the requesting partition
chain_e_in_channel    in     chain_e_out_channel   out    3      Channel of the requesting partition
chain_e_in_data       in     chain_e_out_data      out    256    Writeback data
====================  =====  ====================  =====  =====  =================================

The westbound chain carries fills and write acknowledgements from the
far-memory port. ``chain_w_in_local`` has no output.

====================  =====  ====================  =====  =====  =================================
East edge             Dir    West edge             Dir    Width  Use
====================  =====  ====================  =====  =====  =================================
chain_w_in_valid      in     chain_w_out_valid     out    1      Beat for a channel further west
chain_w_in_local      in                                  1      Beat for this partition's channel
chain_w_in_write      in     chain_w_out_write     out    1      1 for a write acknowledgement
chain_w_in_last       in     chain_w_out_last      out    1      Last beat of the response
chain_w_in_tag        in     chain_w_out_tag       out    4      Tag of the request answered
chain_w_in_channel    in     chain_w_out_channel   out    3      Channel of the beat
chain_w_in_data       in     chain_w_out_data      out    256    Fill data
====================  =====  ====================  =====  =====  =================================

With ``mem_req`` the east edge has 885 signal pins (309 eastbound, 267
westbound and 306 of ``mem_req``), and the west edge has 575 chain pins
(309 eastbound and 266 westbound).

Configuration ring (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================
Port               Dir    Width  Use
=================  =====  =====  ================================
ring_in_valid      in     1      Byte valid
ring_in_ready      out    1      Node ready; 0 while in reset
ring_in_sop        in     1      First byte of a packet
ring_in_data       in     8      Byte
ring_out_valid     out    1      Byte valid
ring_out_ready     in     1      Next node ready
ring_out_sop       out    1      First byte of a packet
ring_out_data      out    8      Byte
=================  =====  =====  ================================

Top level ports
---------------

``dcc_top`` has the partition's AXI and HBM ports once for each channel k
from 0 to 7, with the prefix ``axi<k>_`` and ``hbm<k>_`` in place of
``axi_`` and ``hbm_`` (``axi3_rdata``, ``hbm3_rx_data``). Channel k is served
by the partition instance ``u_chk``. It also has the clock, reset and test
ports of the partition, the ring ports (``ring_in_*`` enter and
``ring_out_*`` leave, both on the west edge) and the far-memory port.

=================  =====  =====  ======================================================
Port               Dir    Width  Use
=================  =====  =====  ======================================================
fm_req_valid       out    1      Request valid
fm_req_ready       in     1      Far memory ready
fm_req_write       out    1      1 for a writeback, 0 for a read
fm_req_addr        out    42     Line address, bits [47:6]
fm_req_id          out    7      Channel in bits [6:4], the partition's tag in [3:0]
fm_req_data        out    512    Writeback line, byte 0 in bits [7:0]
fm_rsp_valid       in     1      Response valid
fm_rsp_ready       out    1      Top ready
fm_rsp_write       in     1      1 for a write acknowledgement, 0 for read data
fm_rsp_id          in     7      ID of the request answered
fm_rsp_data        in     512    Read data
=================  =====  =====  ======================================================

Every request is one beat. Far memory answers each request once, in any
order, and may reorder requests to the same line. Reads and writebacks use
separate ID spaces, told apart by ``fm_req_write`` and ``fm_rsp_write``.
The far-memory port carries at most one line every two cycles in each
direction (34 GB/s at 1.06 GHz).

Transport chains
~~~~~~~~~~~~~~~~

Two chains of 256 data bits join the partitions to the far-memory port. The
top holds two stations for each channel k, both standing east of partition
``u_chk``: an eastbound request station and a westbound response station.
Every wire from one station to the next crosses one partition on its
feedthrough ports, so the chains run as follows.

=========================================  =========================================
Connection                                 Ports
=========================================  =========================================
Partition k to its eastbound station       ``mem_req_*`` of ``u_chk``
Eastbound station k-1 to station k         ``chain_e_in_*`` to ``chain_e_out_*`` of
(k from 1 to 7)                            ``u_chk``, ready in the other direction
Eastbound station 7                        The far-memory port's request side
Far-memory port's response side            Westbound station 7
Westbound station k to station k-1         ``chain_w_in_*`` to ``chain_w_out_*`` of
(k from 1 to 7)                            ``u_chk``
Westbound station k to partition k         ``chain_w_in_*`` of ``u_chk``, with
                                           ``chain_w_in_local``
=========================================  =========================================

Partition 0 has no station to its west. Its ``chain_e_in_*`` inputs and
``chain_e_out_ready`` are tied to 0, and ``chain_e_in_ready``,
``chain_e_out_*`` and ``chain_w_out_*`` are left open.

An eastbound station holds an output register and one spare register. Its
chain outputs, the ready that it sends west and ``mem_req_ready`` all come
from its own registers, and no path runs from the ready that it receives to
the ready that it sends. Every hop of the eastbound chain, data and ready
alike, therefore runs from a register of one station through exactly one
partition to a register of the next. Each westbound station is one
register stage. It sets ``chain_w_in_local`` of its partition for a beat of
its own channel and ``chain_w_in_valid`` for every other beat, which the
next station west then takes.

A station takes a packet from its own partition after every k packets that
it forwards from the west (station 0 has nothing to forward), so each
partition gets an eighth of the chain under saturation. The two beats of a
writeback are never split. The far-memory port joins them into one
``fm_req`` beat and puts the channel into ``fm_req_id`` [6:4]. A fill
returns as two chain beats in consecutive cycles, beat 0 first.

Without contention, a request of partition k passes 8 - k eastbound station
registers on its way to the far-memory port, one a cycle, and one cycle more
at each station whose last packet came from its other input. A response to
partition k passes 8 - k westbound station registers before its port
register. The station registers and this count are the same as when the
chains ran in the block's north and south channels.

AXI behaviour
-------------

Accepted requests
~~~~~~~~~~~~~~~~~

A request is legal when it is one whole line: ``len`` 1, ``size`` 5,
``burst`` INCR and address bits [5:0] zero, and for a write every bit of
``axi_wstrb`` 1 on both beats. Beat 0 holds line bytes 0 to 31.

An illegal read is answered with ``len``\ +1 R beats of zero data, response
SLVERR. An illegal write has all its W beats accepted, up to the beat with
``axi_wlast``, is answered with B response SLVERR, and changes nothing. A
write whose ``axi_wlast`` does not come on its second beat is illegal too.
Legal requests are answered OKAY.

Reads return the line's latest data: the last write whose B response was
transferred at an edge before the one at which the read was accepted, or a
later one. A read accepted while a write to the same line has not yet
received its B, or at the same edge as the B, may return the old or the new
data.

Ordering
~~~~~~~~

Responses with the same ID come in the order of their requests. Responses
with different IDs come in any order, and a read that misses lets later
reads with other IDs pass it. ``axi_rvalid`` may fall between the two beats
of a read response, and no other beat comes between them. B responses come in the
order of the writes' AW transfers. Write data (W) follow the order of AW, and
the partition accepts W beats only for an AW that it has accepted.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With no contention, a read hit in HBM returns its first R beat at most 8
cycles after beat 0 of its block is transferred on ``hbm_rx`` (the hit
latency), counted from that edge to the edge at which the first R beat is
transferred with ``axi_rready`` held at 1. Hits run at the link's full rate,
one block every two cycles, and the rate holds block by block: while the
controller returns the blocks of hits back to back within the round-trip
bound and ``axi_rready`` is held at 1, ``hbm_rx_ready`` stays 1, and a hit's
first R beat follows the previous hit's by no more cycles than beat 0 of its
block followed the previous block's. That also holds while a placement
starts among the hits. With no other request in progress and
``hbm_tx_ready`` at 1, a read that reads its block transfers the block read
command on ``hbm_tx`` at most 5 cycles after its AR transfer (the lookup
latency).

With ``pair_off`` 0 and single-line writes to distinct empty blocks,
writes are placed at the compressor's rate: one line every
``64 / COMPRESS_BYTES`` cycles, and one every two cycles at 64, where the
link sets the rate. That rate holds with a controller that is always ready
and returns beat 0 in the cycle after each read command, and with the
controller model above it is at least 240 lines every 1,000 cycles.

With ``pair_off`` 1, a placement into a block that holds the dirty partner
of its line also costs a writeback, two beats on ``mem_req``, and the
writebacks then set the rate. The top's eastbound chain carries one beat a
cycle for all eight partitions, so under saturation each partition gets 125
beats every 1,000 cycles. When all eight channels write both lines of their
pairs, one placement in two evicts a dirty partner, and each channel places
about 125 lines every 1,000 cycles. When a channel rewrites the two lines of
one pair in turn, every placement evicts the other line, and a line's next
writeback waits for the acknowledgement of its last (see `Writebacks`_).
Once its staging and victim buffers have filled, the channel then places at
most two lines per writeback round trip. That is at most 2,000 / W lines
every 1,000 cycles, where W is the number of cycles from the transfer of a
writeback's beat 0 on ``mem_req`` to the arrival of its acknowledgement. At
the top, W for partition k is at least far memory's own delay, from the
``fm_req`` transfer to the ``fm_rsp`` transfer, plus 2(8 - k) cycles in the
station registers.

What happens to a request
-------------------------

Reads
~~~~~

Every accepted read takes its place in the read tracker, in order, and
reads are looked up in that order. The partition looks for the line in three
places, first match wins:

1. The staging buffer, if it holds the line's latest accepted write or a fill
   that has arrived and is not stale. The line is returned from there.
2. The victim buffer, if an evicted copy of the line is still there and no
   newer copy has since been written into the block. The line is returned
   from there.
3. The block. If the block index is locked by a read-modify-write, the read
   waits for the unlock and then looks in all three places again, since the
   read-modify-write may have evicted its line. Otherwise a staging entry is
   reserved for the read and its block is read from HBM. When the block arrives, the line's slot
   (slot 0 for an even line, slot 1 for an odd one) is a hit if it is valid,
   its encoding is 0 to 5 and its tag matches: the line is decoded and
   returned. Otherwise it is a miss: the
   line is requested from far memory with a miss tag, and the fill is
   returned on R and written into the reserved staging entry.

Responses leave in ID order. While an older read of the same ID is still in
the tracker, a read that has found its data (in staging, in the victim
buffer or in the block) is parked, with its data in a staging entry that it
reserved at lookup, and is returned after the older one. A read that is
returned at once frees its reservation. A read that needs a staging entry
and finds none free waits, and holds back the lookups behind it, so the
entries that are reserved always belong to the oldest reads. How many reads the partition
takes while older reads wait is free.

Placements join the tracker too, in the order in which they start, so a read
is returned only after the blocks of the older placements have arrived.

Writes
~~~~~~

A legal write takes a free staging entry that no read has reserved. When no
such entry is free, up to two more writes are accepted and wait for one, and
``axi_awready`` then stays 0. Both W beats are written into
the staging buffer, the entry becomes the line's latest copy (an older
entry for the same line stops matching reads), and the B response is sent.
From then on every read finds the new data.

The entry then waits in the placement queue, in the order in which entries
became ready, and is placed by read-modify-write: the block index is locked,
the block is read, the line is compressed and merged, the new block is
written, the block is unlocked, and the entry is freed. Only one
read-modify-write per block index is in progress at a time; a later one to a
locked index waits at the head of the queue. Up to 24 read-modify-writes are
in progress at once. When a block write ends one of 24, the entry at the
head of the queue starts, unless its index is locked or fewer than two
victim entries are free, and it does not wait for the blocks of the other
23. With no read in progress and ``hbm_tx_ready`` at 1, its block read
command is then transferred at most 8 cycles after beat 1 of that block
write.

Merging a line into its block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new line keeps its partner when ``pair_off`` is 0 (see `Pairing
switch`_), the new line compresses (any encoding but RAW), and the other slot
holds a valid compressed line with the same tag. The new block then holds the
new line in its slot and the partner unchanged. Otherwise the new line takes
the block alone, compressed in its slot or RAW in the whole payload, and the
other slot is invalid. With ``pair_off`` 1 every block that a placement
writes therefore holds one valid line. A block that already holds two lines
is read, hit and decoded as before, and it keeps both until one of them, or
a line of another tag, is placed into it.

Every line that the old block held, other than an older copy of the new line
itself, and that does not remain in the new block, is evicted. A dirty
evicted line is written into the victim buffer and written back to far
memory; a clean one is dropped. A line placed from a write is dirty, one
placed from a fill is clean.

When a line is placed, any victim-buffer entry for the same line stops
matching reads, while its writeback goes on.

Misses and fills
~~~~~~~~~~~~~~~~

A miss sends the line address with its channel select replaced by ``CHSEL``
on ``mem_req``. When the fill arrives, the line is returned on R (after any
older miss of the same ID) and, unless the miss is stale, placed in its block
by read-modify-write as a clean line.

A read is marked stale when a write to its line sends its B while the read
is still in the tracker and not yet answered: waiting to be looked up,
waiting for a lock, with its block read in flight, or as an outstanding
miss. A fill that arrives in the same cycle as such a B is stale too. A stale
fill is returned on R but never placed, never matches a read, and frees its
staging entry with the response.

Writebacks
~~~~~~~~~~

A victim entry is sent as a writeback (two ``mem_req`` beats) with the
address rebuilt from its tag, block index, line number and ``CHSEL``. The
victim entries of one line are sent in the order of their evictions, and a
writeback is not sent while an earlier writeback of the same line is waiting
for its acknowledgement. The entry is freed when the acknowledgement arrives,
and until then reads of its line are served from it, unless a newer copy has
been placed. A placement waits until two victim entries are free, whatever
it evicts. A writeback can leave on ``mem_req`` before the block write that
evicted its line has left on ``hbm_tx``.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================================  =========================================================
Case                                                       Outcome
=========================================================  =========================================================
Read and write to one line, read accepted after the B      The read returns the write's data.
Read and write to one line, read accepted before the B     Free: old or new data.
Two writes to one line                                     B responses in AW order; the later write's data stays.
Writes to the two lines of one pair                        Both are placed; the second waits for the first's
                                                           unlock. Both stay in the block if both compress
                                                           and ``pair_off`` is 0.
Placements while a CTRL write changes ``pair_off``         Each uses the old or the new value, with one change
                                                           point per partition (see `Pairing switch`_).
Read of a line in staging                                  Served from staging, not from HBM, after the older
                                                           placements' blocks.
Read of a line in the victim buffer                        Served from the victim buffer until a newer copy is
                                                           placed or the writeback is acknowledged.
Read of a locked block                                     Waits for the unlock, then reads the new block.
Read with a miss to the same line outstanding              Reads the block again and, if it misses, sends a
                                                           second miss; both fills carry the same data.
Write to a line with a read of it not yet answered         The read is stale: its fill goes to R only.
Eviction of a line whose earlier writeback is unanswered   The new writeback waits for the earlier one to be
                                                           sent and acknowledged.
Fill for a line whose block holds another tag              The other lines are evicted (dirty ones written back).
Miss tags, writeback tags, staging or victim entries       The port that needs them waits (``axi_arready``,
all in use                                                 ``axi_awready``, ``hbm_rx_ready`` or placement); no
                                                           request is refused.
=========================================================  =========================================================

Configuration ring
------------------

The ring is a valid/ready byte link on ``ring_clk``. It enters the top on the
west edge, passes the top's node (hop 0) and partitions 0 to 7 (hops 1 to 8),
and returns to the west edge. A packet is three bytes.

======  ===================================================================
Byte    Content
======  ===================================================================
0       Hop count, with ``sop`` 1
1       Bit 7 write, bit 6 done, bits [5:0] register address
2       Write data, or read data on the way back
======  ===================================================================

A node that receives byte 0 with a hop count above 0 forwards it less one. A
node that receives a hop count of 0 with the done bit 0 executes the packet:
it writes the register, or puts the register's value into byte 2, and sets
the done bit. Every other byte is forwarded unchanged, one node a ring cycle
at most. An address that holds no register reads 0 and ignores writes, and
the packet is still marked done. A node in reset holds ``ring_in_ready`` at 0,
and after its reset it drops bytes until the next byte with ``sop`` 1.

Registers of a partition
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ====  ========  ===========================================
Address  Name          R/W   Reset     Bits
=======  ============  ====  ========  ===========================================
0x00     ID            R     0xD1      Constant
0x01     CTRL          R/W   0x00      [0] enable, [1] sweep, [2] pair_off
0x02     CHSEL         R/W   0x00      [5:0] channel select, address bits [12:7]
0x03     SWEEP_LAST0   R/W   0xFF      Last block index swept, bits [7:0]
0x04     SWEEP_LAST1   R/W   0xFF      Bits [15:8]
0x05     SWEEP_LAST2   R/W   0xFF      Bits [23:16]
0x08     STATUS        R     0x00      [0] copy pending, [1] core loaded,
                                       [2] sweep busy, [3] sweep done, [4] open
0x09     SCRATCH       R/W   0x00      No effect
=======  ============  ====  ========  ===========================================

Bits that a register's row does not list read 0 and ignore writes. Change
CHSEL only while the port is closed, because misses and writebacks take
address bits [12:7] from the core's copy when they are sent.

CTRL, CHSEL and SWEEP_LAST are core settings. They live in the ring domain,
and the core keeps a copy. After a ring write to any of them, STATUS bit 0
is 1 until the core has taken a copy of all of them. The copy moves by a
four-phase request and acknowledge handshake, one whole set at a time; a
write during a transfer is followed by another transfer. Status bits 1 to 4
come from the core by the same kind of handshake. They follow the core at
most 12 ring cycles late, so they may show the old state for a read or two
after bit 0 reads 0. After a ring reset they may show the core's state
from before the reset, or 0, for up to 16 ring cycles after the reset ends. While
``core_rst_n`` is asserted they read 0 from at most 12 ring cycles after its
assertion.

The AXI port is open (``axi_awready`` and ``axi_arready`` may be 1) only when
the core has a copy, its enable bit is 1, and either its sweep bit is 0 or
the sweep is done. A closed port still takes the W beats of the writes that
it has accepted and answers every accepted request.

Pairing switch
~~~~~~~~~~~~~~

CTRL bit 2, ``pair_off``, stops placements from keeping a partner in the
block (see `Merging a line into its block`_). The bit exists from release
1.3 on. Release 1.2 ignores writes to it and reads it as 0, and both
releases read 0xD1 from ID, so you tell them apart with the probe described
under `Initialization`_.

Each placement reads the core's copy of ``pair_off`` when its merge decision
is made. The decision is registered, and a placement whose decision is
registered completes as decided whatever the copy does afterwards. Seen at
the ports, the decision falls after beat 1 of the block that the placement
reads is transferred on ``hbm_rx`` and before beat 0 of the block that it
writes is transferred on ``hbm_tx``. When a CTRL write changes ``pair_off``
in mid-traffic, the placements of the partition use the values as follows.

- Every placement decided before the edge at which the write's data byte is
  transferred on ``ring_in`` uses the old value.
- Every placement decided after the copy is confirmed uses the new value.
  The copy is confirmed at the edge at which the data byte of a STATUS read
  that was issued after the write, and that shows bit 0 as 0, is transferred
  on ``ring_out``.
- A placement decided in between may use either value. The partition changes
  over at exactly one point in that window: once one of its placements has
  used the new value, every later one uses it too.

The rule holds for one write at a time. To change the setting again, wait
until STATUS bit 0 reads 0 first. After a ring reset alone CTRL reads 0
while the core keeps its copy, and the next write to any core setting
carries ``pair_off`` 0 to the core under the same rule.

A core reset clears the core's copy to 0. The copy that opens the port
again reloads it from CTRL, and no placement is decided before that copy, so
seen from the ports the setting survives a core reset.

Registers of the top
~~~~~~~~~~~~~~~~~~~~

=======  ============  ====  ========  ==========
Address  Name          R/W   Reset     Bits
=======  ============  ====  ========  ==========
0x00     ID            R     0xD0      Constant
0x09     SCRATCH       R/W   0x00      No effect
=======  ============  ====  ========  ==========

Initialization
--------------

After power-up the HBM contents are undefined. When the core receives a copy
whose sweep bit is 1 and its sweep is not done, it writes empty blocks to
block indices 0 to SWEEP_LAST, one block every two cycles (about 32 ms for
all 2^24 blocks), and then sets sweep done. The sweep starts once every
placement that has started has loaded both beats of its block write into
the link's output register and no block read command is pending. No
placement starts while a sweep is pending or running, so no placement's
block write comes between the sweep's, and staged lines are placed after
it. The AXI port stays closed while the sweep runs. The sweep ends, and the
port opens, once beat 1 of its last block is loaded into the link's output
register; that block may still wait there for
``hbm_tx_ready``, and every command of a later access leaves on the link
behind it. Sweep done stays set until the next core reset, so writing the sweep
bit again does not start another sweep. Software sets CHSEL, SWEEP_LAST
and then CTRL to 0x03, and waits for STATUS bit 4. Software that knows the
HBM contents (a testbench that starts with empty blocks, or a core reset that
keeps the cache) sets CTRL to 0x01 and skips the sweep. Either value may
have bit 2 set to turn pairing off. Which lines of blocks 0 to SWEEP_LAST
survive a sweep asked for on a running channel is free.

Software that needs to know whether the partition has the pairing switch
probes it while the AXI port is still closed, before it writes the real
setting: it writes CTRL with 0x04 and reads CTRL back, which returns 0x04
from release 1.3 and 0x00 from release 1.2. Every CTRL write starts a copy
to the core, so the probe must not be run on a running channel: its enable
bit 0 would close the port and its bit 2 would change the pairing.

Resets
------

Each domain's reset is synchronized in each level, with asynchronous
assertion and deassertion after two clock edges. Both clocks run during
reset.

=============  ========================  =============================================
Reset          Minimum length            What it does alone
=============  ========================  =============================================
core_rst_n     16 ``core_clk`` cycles    Clears every core-domain register: the
                                         read tracker, staging, victim and hazard
                                         state, the top's stations, and the core's
                                         copy of the settings (sweep done too). The
                                         AXI, HBM and far-memory partners must be
                                         reset with it and drop their outstanding
                                         transactions. After it, the core asks the
                                         ring side for a copy, and the port opens as
                                         above. The ring's registers are kept.
                                         Writes whose lines are still in staging
                                         or the victim buffer are lost,
                                         acknowledged or not; HBM keeps the
                                         blocks written before the reset.
ring_rst_n     4 ``ring_clk`` cycles     Returns the ring-side registers to their
                                         reset values and drops the packet in each
                                         node. The core's copy is kept until the
                                         next ring write, so traffic goes on.
=============  ========================  =============================================

When a core reset ends during a ring reset, the core's new copy may hold the
settings from before the ring reset instead of their reset values, and is
kept until the next write of a core setting.

While a domain's reset is asserted, and until its synchronized reset ends, no
port of that domain accepts a transfer: ``axi_awready``, ``axi_wready``,
``axi_arready``, ``hbm_rx_ready``, ``mem_req_valid``, ``fm_rsp_ready`` and
``ring_in_ready`` are 0. The first transfer can take place at the first edge
after the synchronized reset ends. A beat that arrives with
``chain_w_in_local`` 1 during a core reset is dropped. The feedthroughs are
wires and pass whatever the stations drive, in reset too.

Modes
-----

In ``func`` both clocks run at their periods and ``scan_en`` and
``test_mode`` are 0. In ``shift`` both clocks run at 10 ns and ``scan_en``
and ``test_mode`` are 1. ``scan_en`` opens the clock gates through their test
pin, and ``test_mode`` makes the reset synchronizers pass the reset ports
straight through.
