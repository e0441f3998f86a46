Kernite-SDF interface
=====================

This page gives what can be seen at the ports of ``sdf_top`` and ``sdf_part`` and through the register ring.
A testbench can be written from it alone. Times are in cycles of the named clock. Every port is sampled and
driven on the rising edge of its clock.

Top-level ports (``sdf_top``)
-----------------------------

=====================  ====  =====  =========  ==============================================================
Port                   Dir   Width  Clock      Use
=====================  ====  =====  =========  ==============================================================
``core_clk``           in    1      .          core clock, 8.51 ns
``ring_clk``           in    1      .          register ring clock, 40 ns, asynchronous to ``core_clk``
``core_rst_n``         in    1      async      core domain reset, active low
``ring_rst_n``         in    1      async      ring domain reset, active low
``blkN_valid``         in    1      core_clk   an event is present on block port N (N = 0 to 7)
``blkN_amp``           in    48     core_clk   corner amplitudes A [11:0], B [23:12], C [35:24], D [47:36]
``blkN_time``          in    32     core_clk   event timestamp
``singles_valid``      out   1      core_clk   ``singles_data`` holds a word
``singles_data``       out   64     core_clk   single or marker word
``singles_ready``      in    1      core_clk   the receiver takes the word
``ring_in_data``       in    1      ring_clk   ring frame bit, MSB first
``ring_in_frame``      in    1      ring_clk   high for the 32 bits of a frame
``ring_out_data``      out   1      ring_clk   returned frame bit
``ring_out_frame``     out   1      ring_clk   high for the 32 bits of a returned frame
``test_mode``          in    1      static     0 in functional mode, 1 in scan shift and capture
``scan_en``            in    1      static     scan shift enable
``scan_in``            in    9      .          scan chain inputs, chains 0 to 7 on core_clk, chain 8 on ring_clk
``scan_out``           out   9      .          scan chain outputs
=====================  ====  =====  =========  ==============================================================

In mode ``func`` (``test_mode`` and ``scan_en`` low) both clocks run without pause. Block N of the top is
block ``N % 2`` of partition ``N / 2``. Block ports 0 and 1 belong to ``u_part0``, the westmost partition, and
block ports 6 and 7 to ``u_part3``.

Block ports
-----------

An event is taken at every rising edge of ``core_clk`` at which ``blkN_valid`` is high. There is no ready
signal. The port is built for a peak of one event every two cycles, and events can arrive in any pattern,
including back to back. Each event enters the block's input FIFO, which holds ``FIFO_DEPTH`` = 8 events.

Core edges are numbered from 1 at the first rising edge of ``core_clk`` at which ``core_rst_n`` is high. The
FIFO hands its oldest event to the pipeline at odd-numbered edges only. While no back-pressure from the
singles port or the merges reaches the block, it does so at every odd-numbered edge at which it holds an
event taken at an earlier edge. An event is dropped when the FIFO holds 8 events just before the edge that
takes it. The entry that an event leaves is free again only from the next edge on, so an event that arrives
at the edge at which the oldest event leaves a full FIFO is dropped. The block's ``OVF`` counter counts each
dropped event at the edge after the one that dropped it.

For a burst into an idle block without back-pressure:

======================================  ==========================================  ======================
Burst                                   Events lost                                 ``OVF`` after N events
======================================  ==========================================  ======================
back to back, first at an even edge     the 16th and every second one after it      (N - 14) / 2
back to back, first at an odd edge      the 15th and every second one after it      (N - 13) / 2
one event every two cycles              none                                        0
======================================  ==========================================  ======================

The division rounds down, a negative result reads as 0, and ``OVF`` is taken to start from 0. A burst of 40
back-to-back events, for example, loses 13 events whatever the parity of its first edge.

Singles port
------------

A word moves when ``singles_valid`` and ``singles_ready`` are both high at a rising edge of ``core_clk``.
``singles_valid`` never falls and ``singles_data`` never changes while a word waits (valid high, ready low).
The port can deliver one word every cycle.

=========  ====================================  ====================================
Bits       Single (bit 63 = 0)                   Marker (bit 63 = 1)
=========  ====================================  ====================================
[63]       0                                     1
[62:60]    block number 0 to 7                   0
[59:54]    crystal number 0 to 63                0
[53:48]    epoch tag                             epoch tag
[47:32]    corrected energy                      0
[31:0]     corrected timestamp                   extended epoch number
=========  ====================================  ====================================

Epochs
~~~~~~

The epoch field of a time ``t`` is ``t >> S``, where ``S`` is the epoch shift in the top's ``EPOCH`` register
(reset value 24, values below 4 are taken as 4). A single's tag is the low six bits of the epoch field of its
corrected timestamp. It is set at the top, so the tag field of a lane word is zero. Otherwise a lane word is
the single word itself, and its block field holds the global block number ``2 * part_id + b`` for block ``b``
of the partition.

The feeder keeps the extended epoch number of the last marker it sent. The extended epoch number is the epoch
field with a wrap count above it, ``(wraps << (32 - S)) + (t >> S)`` taken modulo 2^32, where ``wraps`` counts
how often the newest epoch field has wrapped past zero. A single's epoch field is newer than the marked one
when ``(field - marked) mod 2^(32-S)`` lies between 1 and ``2^(31-S) - 1``. When a single leaves with a newer
epoch field, a marker for that epoch becomes due and the marked field is updated. A due marker waits until a
cycle in which no single is waiting, and a newer one replaces a marker that is still waiting. At a fixed ``S``
with markers enabled, at most three cycles with ``singles_ready`` high and ``singles_valid`` low pass between
the transfer of the single that makes a marker due and the transfer of the marker. Markers are sent only while
the ``EPOCH`` register's enable bit is set (reset value 1). A marker counts as sent when it enters the
feeder's output buffer, so one that is there when a clear takes effect still leaves. A marker that becomes due
while the enable is clear waits and is sent after the enable is set again, with the extended epoch of that
time. A marker's tag is the low six bits of the marked epoch field.

After a core reset the marked field and the wrap count are 0 and no marker is due. A single counts as leaving
when it enters the feeder's output buffer. ``RATE`` counts a single one cycle after it is delivered. A
receiver rebuilds a single's extended epoch as the value nearest to the last marker's extended epoch whose low
six bits equal the tag. This holds while the single lies within 31 epochs of the marker, and the feeder sends
a due marker in the first free cycle, so at any load below one word per cycle markers keep up. A receiver that
needs a wider window can use the whole field ``t >> S`` of the single's timestamp in place of the tag.

Example with ``S`` = 8: singles at times 0x000001F0 and 0x00000210 have fields 1 and 2 and tags 1 and 2.
After the second single leaves, a marker with extended epoch 2 (word 0x8002_0000_0000_0002) waits for a
free output cycle.

Changes of S
~~~~~~~~~~~~

A change of ``S`` takes effect one cycle after the register write, and the marked field and the wrap count
are kept as numbers. A write that leaves the effective ``S`` as it was (3 after 4, say) is no change, and a
write that only sets or clears the enable must repeat the current ``S``. A change arms a rebase, a further
change before the rebase arms it again, and a core reset clears it. ``S`` must lie between 4 and 26, since
from 27 up the low six bits of the extended epoch hold wrap bits and the receiver rule below no longer
holds. The feeder takes 27 to 31 as given.

The rebase single is the first single whose field is compared at the new ``S``. A single that waits in the
check register through the change is compared at the new ``S`` and can be the rebase single, and its tag is
taken at the new ``S`` as well. The rebase single's field counts as newer whatever the kept field, so it sets
the marked field, the marker's tag and the marker's extended epoch.

Singles reach the feeder out of time order by up to the crystals' time offsets, so the rebase single can be
older than the last marked single. The feeder keeps the top two bits of the last marked single's
timestamp (its quarter) for the wrap. At the rebase the wrap count goes up by one when the marked quarter
lies two or more above the rebase single's (10 or 11 against 00, or 11 against 01), and no other wrap is
counted. That is exact for a rebase single up to 2^31 ticks after the last marked single, the bound of a
fixed ``S``, and up to 2^30 ticks before it. A single in the last quarter (11) while the marked one lies in
the first (00) comes from before a wrap that the count already holds. It is no rebase single: it leaves
unheld and is rebuilt against the marker before it, and the rebase waits for the next single. After a core
reset the marked quarter reads 01, so the first rebase after a reset neither counts a wrap nor passes a
single by.

While markers are enabled the rebase single waits in the check register until the rebase marker has left,
so no single tagged at the new ``S`` leaves ahead of a marker at the new ``S``. Singles already in the output
buffer leave first, in order. With the input busy and the port ready, and with W the core edge after the one
at which ``EPOCH`` takes the write (section Core access timing), the cycles run as follows.

==============  =====================================================================================
Cycle           Feeder
==============  =====================================================================================
W               the last single compared at the old ``S`` may leave
W + 1           realign: the marked field is shifted anew and no single is compared
W + 2           the rebase single's compare takes its field, tag and extended epoch into the marker
W + 3           the rebase marker enters the output buffer
W + 4           the rebase single enters the output buffer
==============  =====================================================================================

A marker that was already due may leave in cycle W + 1 or W + 2, while the check register holds its
single. A due marker that is still waiting at the rebase single's compare is replaced by the rebase marker
and never sent. Where the output buffer is full, the marker and the single wait for room in that order. A
change of ``S`` therefore takes three output cycles at the port compared with a fixed ``S``, two more than
in release 1.2, and the sustained throughput is judged at a fixed ``S``.

While markers are disabled the rebase single is not held, and the rebase marker stays owed. When the enable
is set again, the next single waits in the check register until the owed marker has left. The owed marker
carries the marked epoch of that time, which later newer singles may have moved on. A marker that a single
waits for is sent in the first cycle in which the output buffer has room.

The receiver rule above then holds across a change, for every single but a refused one, which carries its
tag at the new ``S`` and is rebuilt against a marker of the old ``S``. A refused single moves neither the marked
field nor the wrap count. Example: with ``S`` = 8 and marked field 0x1234, the host
writes ``S`` = 24, with no timestamp wrap since the reset. The next single, at t = 0x0012_3500, is the rebase
single. Its field at the new ``S`` is 0 and so is its tag, and the feeder sends the marker
0x8000_0000_0000_0000 (extended epoch 0) ahead of it. The receiver rebuilds epoch 0 for it and for the
singles that follow at the new ``S``, where the marker of ``S`` = 8 (extended epoch 0x1234) would have given
0x1240.

No word carries ``S``, nor does the stream mark where ``S`` changed. Under traffic a marker of the old ``S``
can leave just ahead of the rebase marker, so a host that needs the split exactly changes ``S`` while no event
is in the design and markers are enabled, and the next marker is then the rebase marker. A receiver that
needs the extended epoch's wrap count takes ``S`` from its own register writes. A core reset clears a rebase,
and the marked field is then 0, so at ``S`` = 24 the first marker can be up to 2^31 ticks away. A host that
wants a marker soon after a reset writes ``EPOCH`` with an ``S`` other than 24 first, which arms a rebase, and
then the ``S`` it wants.

In release 1.2 no single is a rebase single. There, the first single after the change in the example counts
as older than the kept field taken modulo 2^8, no marker is due until ``t >> 24`` reaches 0x35, and every
single until then is rebuilt against the marker of ``S`` = 8.

Merges and equal timestamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Time ``a`` is older than ``b`` when ``(a - b) mod 2^32`` is at least 2^31. Both merges compare heads by this
rule. The 2:1 merge in a partition takes the older head, and block 0 of the pair when the times are equal or
when only block 0 waits. Two times exactly 2^31 apart are each older than the other by the rule, and both merges
then take the higher block or lane. The 4:1 merge at the top is a fixed tournament: lane 0 against lane 1 and lane 2
against lane 3, then the two winners. In each pair the higher lane wins only if it is valid and strictly
older, or if the lower lane is empty. A lone waiting head always wins, so the merge never stalls, even when the
modulo rule gives no head older than all others (heads 0x00000000, 0x60000000 and 0xC0000000 give lane 0 to
the first round and lane 2 to the final, since lane 2 is older than lane 0).

Lane ``i`` at the top carries the singles of partition ``i`` (blocks ``2i`` and ``2i+1``).

Register ring
-------------

Frames
~~~~~~

A frame is 32 bits sent MSB first on ``ring_in_data`` while ``ring_in_frame`` is high for exactly 32 cycles.
``ring_in_frame`` must then be low for at least 2 cycles before the next frame. The frame layout is that of the
register-frame reference (SPI slave register frame, section on the frame layout): [31:24] address, [23] write
when 1, [22:16] status, [15:0] data.

============  ==========================================================================================
Bits          Meaning
============  ==========================================================================================
[31:29]       node: 0 to 3 the partition with that ``part_id``, 4 the top; 5 to 7 select no node
[28:24]       register in the node
[23]          1 write, 0 read
[22:18]       sent as 0, returned as sent
[17]          ACK: set by the node that the address selects
[16]          REFUSED: set by that node when the access was refused because its core domain is in reset
[15:0]        write data; on a read, replaced by the read data (0 when refused)
============  ==========================================================================================

The host sends [22:16] as zero. Each frame comes back on ``ring_out_*`` exactly 46 ring cycles after it was
sent: the first bit of the frame appears on ``ring_out_data`` 46 cycles after it was on ``ring_in_data``. The
returned frame equals the sent frame except for ACK, REFUSED and the read data. A frame to nodes 5 to 7 comes
back unchanged. Frames follow each other at the host's pace and are never dropped or reordered.

A write, to a ring or a core register, takes effect after the last bit of its frame, and a later frame sees it.
When a core reset sets ``LOST`` in the cycle in which a write of 1 clears it, the bit stays set. The frame's
REFUSED bit is set when the core domain was in reset when the address arrived, at the node's edge for bit 23
(section Core access timing), as the node's copy of the core reset shows it there. That copy is a two-stage
synchronized level, so all of the node's registers see one value of it at an edge. The node's edges from the
third after the fall of ``core_rst_n`` through the fourth after its rise see it asserted, each end one edge later
when the pin changes within a flip-flop's setup window. A frame accepted at an edge between the fall and the
copy is an access under way when the copy asserts, and the copy cuts it. A read that a later core reset cuts
is answered with REFUSED as well (section Ordering where requests meet), and a write that is refused or
cleared later, because a core reset came while it was under way, sets the node's ``LOST`` bit. A read reports
its own result exactly. A refused write returns its write data unchanged in [15:0]. ``SRAM_WDATA`` and
``SRAM_RDATA`` read 0 after a core reset.

Core access timing
~~~~~~~~~~~~~~~~~~

A ring edge is named after the frame bit that it samples at the port: the edge for bit N is the ring edge
at which ``ring_in_data`` holds bit N, and the edge for bit 31 is the first one with ``ring_in_frame`` high.
Each node samples the same bit a fixed number of ring cycles later.

=========  ===========
Node       Ring cycles
=========  ===========
4 (top)    1
3          9
2          17
1          25
0          33
=========  ===========

A node requests a read of a core register at its own edge for bit 23 and a write at its own edge for bit 0.
The request passes a two-stage synchronizer and a request register in the core domain, and the 4th core edge
after the node's edge serves it. For a read, that edge samples the register, and the read returns the value
that the register held just before it. For a write, the register takes the new value at that edge. An
``SRAM_CMD`` write is loaded at that edge as well, and its SRAM word is read or written at the ring's next
slot, the first even-numbered core edge from the 6th on (numbered as in section Block ports). The pipeline
reads the SRAMs at odd-numbered edges only.

Because the clocks are asynchronous, the synchronizer can also catch the request one core edge later, when
the node's ring edge falls just before a core edge. Each partition's ring clock comes through the
feedthroughs of its east neighbours, which moves that point against the ring edge at the port. The access
then takes place one edge later throughout, at the 5th core edge for a register and at the first
even-numbered edge from the 7th on for an SRAM word. A zero-delay simulation of the RTL always gives the
earlier edge. A read of a counter that moves under traffic therefore returns its value just before the 4th
or the 5th core edge after the node's edge.

Register map of a partition (node 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All registers are 16 bits. Unused bits read 0, and writes to them are ignored. Addresses that the table does
not name read 0 and ignore writes, with ACK set. Core-domain registers are reset by the core reset and ring
registers by the ring reset.

=========  ==============  ======  ======  ======================================================================
Address    Name            Domain  Access  Content
=========  ==============  ======  ======  ======================================================================
0x00       ``ID``          ring    R       [2:0] node number (``part_id`` of the partition)
0x01       ``STATUS``      ring    R/W     [0] ``LOST`` (sticky, write 1 to clear), [1] core domain in reset
0x04-0x07  ``BASE0_A-D``   core    R/W     [11:0] baselines of block 0, corners A to D, reset 0
0x08-0x0B  ``BASE1_A-D``   core    R/W     [11:0] baselines of block 1, corners A to D, reset 0
0x0C       ``SRAM_ADDR``   core    R/W     [8:0] word, [9] 0 flood map, 1 table, [10] block; reset 0
0x0D       ``SRAM_CMD``    core    W       [0] 1 write ``SRAM_WDATA`` to the word, 0 read the word into ``SRAM_RDATA``.
                                           Reads 0.
0x10-0x13  ``SRAM_WDATA``  core    R/W     64-bit write data, [15:0] at 0x10 up to [63:48] at 0x13
0x14-0x17  ``SRAM_RDATA``  core    R       64-bit read-back data, [15:0] at 0x14 up to [63:48] at 0x17
0x18-0x19  ``OVF0-1``      core    R/W     overflow drops of block 0 and 1; any write clears
0x1A-0x1B  ``GAP0-1``      core    R/W     gap-code drops of block 0 and 1; any write clears
0x1C-0x1D  ``WIN0-1``      core    R/W     energy-window rejects of block 0 and 1; any write clears
0x1E-0x1F  ``ZERO0-1``     core    R/W     E = 0 drops of block 0 and 1; any write clears
=========  ==============  ======  ======  ======================================================================

A table word is only 64 words deep, so only [5:0] of the word address counts for it. After every
``SRAM_CMD`` the word address in ``SRAM_ADDR`` [8:0] is incremented by 1, modulo 512, so a map loads with one
address write and then four data writes and a command per word. Counters saturate at 0xFFFF.

Register map of the top (node 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==============  ======  ======  ======================================================================
Address    Name            Domain  Access  Content
=========  ==============  ======  ======  ======================================================================
0x00       ``ID``          ring    R       [2:0] 4
0x01       ``STATUS``      ring    R/W     as in a partition
0x02       ``EPOCH``       core    R/W     [4:0] epoch shift S (reset 24), [8] marker enable (reset 1). Both read
                                           back the value written, S below 4 included. A change of S arms a
                                           rebase (section Changes of S).
0x08-0x0F  ``RATE0-7``     core    R/W     single words delivered on the singles port from block 0 to 7; any write clears
=========  ==============  ======  ======  ======================================================================

Table word
~~~~~~~~~~

=========  ===========================================================================
Bits       Field
=========  ===========================================================================
[15:0]     gain, unsigned with 12 fraction bits (0x1000 = 1.0)
[31:16]    time offset, signed, in timestamp ticks
[47:32]    window low, corrected energy
[63:48]    window high, corrected energy
=========  ===========================================================================

Flood map word
~~~~~~~~~~~~~~

The bin of an event is (x, y), each 0 to 63. It lies in word ``y * 8 + x / 8``, byte ``x % 8``, and byte ``k``
is bits ``[8k+7:8k]``. Codes 0x00 to 0x3F name a crystal. 0xFF marks a gap, and every other code is treated as a
gap too.

Event processing
----------------

For block port N, with baselines ``bA`` to ``bD`` of that block:

1. ``a = max(A - bA, 0)`` and likewise ``b``, ``c`` and ``d``. ``E = a + b + c + d`` (14 bits).
2. If ``E`` is 0 the event is dropped and the block's ``ZERO`` counter counts it.
3. ``x = min(63, floor(64 * (b + d) / E))`` and ``y = min(63, floor(64 * (c + d) / E))``.
4. The flood map gives the code at (x, y). A gap code drops the event and the ``GAP`` counter counts it.
5. The crystal's table word gives gain ``g``, offset ``o``, window ``lo`` and ``hi``. The corrected energy is
   ``e = min(0xFFFF, floor(E * g / 4096))``. If ``e < lo`` or ``e > hi`` the event is dropped and the ``WIN``
   counter counts it.
6. The corrected time is ``(time + o) mod 2^32``, with ``o`` sign-extended.
7. The single carries the block number, crystal, ``e`` and the corrected time.

Singles of one block leave in the order of their events. Singles of different blocks leave by the merges.

Latency
-------

With ``singles_ready`` held high, no other traffic and no ring access, an event passes its block without a
stall, and each step below comes a fixed number of core edges after the edge that took the event. The number
depends on the parity of that edge, because the FIFO hands events on at odd-numbered edges only, and for a
single also on the lane, since lane ``i`` passes the stations of the partitions east of partition ``i``.

===============================================  ==========  =========
Core edges after the edge that took the event    Even edge   Odd edge
===============================================  ==========  =========
``ZERO`` counts an event with E = 0              3           4
``GAP`` counts a gap code                        12          13
table word read from the SRAM                    13          14
``WIN`` counts a window reject                   17          18
single transferred, lane 3 (blocks 6 and 7)      23          24
single transferred, lane 2 (blocks 4 and 5)      24          25
single transferred, lane 1 (blocks 2 and 3)      25          26
single transferred, lane 0 (blocks 0 and 1)      26          27
===============================================  ==========  =========

A single is transferred at the edge at which ``singles_valid`` and ``singles_ready`` are both high, and a
counter counts at the edge after which it shows the new value. An event taken at edge 100 on block port 2,
for example, is transferred at edge 125.

Ordering where requests meet
----------------------------

================================================  ==========================================================================
Case                                              Outcome
================================================  ==========================================================================
Pipeline read and ring access on one SRAM         The SRAM port alternates between the pipeline and the ring every core cycle.
                                                  A ring access waits at most one cycle, and never changes the read data
                                                  of an event that is waiting in the pipeline.
Ring write and pipeline read of one table word    The word is written at the edge given in section Core access timing and read
                                                  at the edge given in section Latency, and the two never fall on one edge. An
                                                  event uses the new word when its read comes after the write and the old word
                                                  otherwise. Once an event of the block has used the new word, no later one
                                                  uses the old. Counted from the node's edge for bit 0 of the ``SRAM_CMD``
                                                  frame, a read at or before the 6th core edge gets the old word and a read at
                                                  the 8th or later the new word. A read at the 7th gets the new word in a
                                                  zero-delay simulation and either word in the chip.
Baseline write and events of the block            An event uses the baselines that the registers hold at the edge at which
                                                  the FIFO hands it to the pipeline, the old ones at the edge that serves the
                                                  write (section Core access timing) and the new ones after it, so events
                                                  still in the FIFO take the new ones.
Equal timestamps in the 2:1 merge                 Block 0 of the pair leaves first.
Equal timestamps in the 4:1 merge                 The lower lane leaves first.
Overflow in the cycle of a counter clear          The clear wins and the drop in that cycle is not counted. Likewise for
                                                  every counter and its clear.
Frame to a node whose core domain is in reset     Core registers and SRAMs are not touched. REFUSED and ACK are set, read data
                                                  is 0, and ``LOST`` is set. Ring registers (``ID``, ``STATUS``) still answer.
                                                  An address that the register map does not name counts as a core register,
                                                  so it is refused and sets ``LOST`` as well.
Core reset while a core access is under way       The access is cleared on both sides of the crossing and ``LOST`` is set. A
                                                  write may or may not have taken effect, and no other register or SRAM
                                                  word changes. A read returns 0 with REFUSED set.
                                                  An access is under way from the node's edge for bit 23 until the core
                                                  side's answer is back on the ring side, for a read before bit 15 leaves
                                                  the node, for a register write about 3 ring cycles and for an
                                                  ``SRAM_CMD`` write about 4 ring cycles after the node's edge for bit 0.
Marker due while singles are waiting              The singles go first. The marker waits for a free cycle. After a change of
                                                  ``S``, and after the enable is set with a marker owed, the marker goes
                                                  ahead of the next single (section Changes of S).
================================================  ==========================================================================

Resets
------

Each reset is asynchronous at its pin. It must stay low for at least 4 ring cycles (160 ns), with both clocks
running, and the two resets can be asserted and released in any order and at any time.

================  ===========================================================================================
Reset             What it clears
================  ===========================================================================================
``core_rst_n``    FIFOs, pipelines, lanes, lane buffers, merges, feeder, core registers and counters, and every
                  ring-to-core crossing. SRAM contents are kept. The SRAM controls, ``SRAM_ADDR``,
                  ``SRAM_WDATA``, the core side of each crossing and, at the top, the lane buffers, the 4:1 merge,
                  the feeder with ``singles_valid`` and ``EPOCH`` clear at one core edge within three cycles of the
                  reset's fall, never between edges. An SRAM write already at the pins therefore keeps its data,
                  no SRAM takes a partly cleared address and the singles port never sends a word built from
                  partly cleared registers. Up to that edge the top's pipeline runs on, so the port can still send
                  whole words that were in it at the fall, the one waiting at the port first, and ``RATE`` counts
                  none of them. The ring side's request toggle clears with the node's copy of the core reset
                  (section Frames), after the core side has entered reset.
``ring_rst_n``    Ring frame logic and ring registers (``STATUS``). The crossings with their request fields,
                  core registers, counters, SRAMs and traffic are not touched, so a request that the node has
                  already sent, an ``SRAM_CMD`` among them, runs whole and its answer is dropped. A write whose
                  frame the reset cuts before the node's edge for bit 0 never takes effect, and one that the
                  node has sent at that edge takes effect whole. A fall within that edge's setup window gives
                  one or the other. A node's frame logic clears at one ring edge, the third after the fall.
================  ===========================================================================================

After ``core_rst_n`` rises, events are ignored on the first two core edges and taken from the third edge on.
After ``ring_rst_n`` rises, a node answers frames that start after its reset has released, and ignores a frame
already under way. A frame that starts at least 4 ring cycles after ``ring_rst_n`` rises is always answered.
The ring reset clears ``ring_out_frame`` asynchronously, within one core period of its fall, and
``ring_out_frame`` stays low while ``ring_rst_n`` is low. A ring reset drops every frame inside the ring, and
one that has begun to leave ``ring_out_*`` is cut short. No part of a frame whose first bit entered a node
before that node's reset released ever comes out of it, so the tail of a frame that the host was still sending
never returns. A core reset alone never stops the ring, so refused frames still come back.

Scan
----

With ``test_mode`` high, the reset synchronizers are bypassed. With ``scan_en`` also high, the clock gates are
open and each of the nine chains shifts one bit per rising edge of its clock from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 7 hold only ``core_clk`` registers and chain 8 only ``ring_clk`` registers.
