Kernite-SDF verification
========================

We verify ``sdf_top`` against a reference model that was written from the interface page (Kernite-SDF interface)
and the specification, without looking at the RTL. The testbench ``sdf_tb`` treats the design as a black box: it
drives the block ports, the singles handshake and the register ring, and judges only what it sees at the ports.
Registers and counters are checked by reading them over the ring. The same bench runs in Verilator and in the
four-state simulator, so it keeps to constructs that both accept. The Tools page gives the command lines.

Reference model
---------------

The package ``sdf_model_pkg`` holds the model. It has no notion of time, so it serves the bench and the
stand-alone model runner alike.

==========================  ==================================================================================
Part                        What it does
==========================  ==================================================================================
``block_map``               Baselines, flood map and crystal table of one block, with a flag for every word
                            that has been loaded
``decode_event``            Steps 1 to 7 of the event processing: baseline clamp, energy sum, Anger bins,
                            flood code, gain, energy window and time offset
``epoch_tracker``           Epoch field and tag of a time, the marked epoch with its wrap count, the marker
                            that is due, and the receiver's rebuild of a full epoch from a tag
``pair_pick``,              The 2:1 merge and the 4:1 tournament of the top, with the modulo 2^32 age rule
``tournament_pick``
``frame_build``,            Ring frame fields and the returned frame of an answered access
``frame_answer``
``ring_transaction``        One frame on the ring, the rules its returned frame must keep, and the bits it may
                            still return when a ring reset cuts it
``aim_event``               Amplitudes that land an event on a chosen bin with a chosen energy sum
``fifo_model``              The input FIFO of one block without back-pressure, edge by edge: an event is
                            dropped when 8 events are held before its edge, and the oldest one leaves at every
                            odd-numbered edge
``burst_loses``,            The burst table of the interface page: which events of a burst into an idle block
``burst_overflow``          are lost, and the ``OVF`` count after it
``block_latency``           The latency table, by step, lane and parity of the taking edge
``node_delay``              Ring cycles from a bit's edge at ``ring_in_data`` to the edge at which a node
                            samples it
``timed_read``              A counter read whose access edge the bench judges, with the counter's value from
                            before the traffic
==========================  ==================================================================================

The model draws its stimulus from a pseudo-random source of its own, so both simulators see exactly the same
events for a given seed.

The model runner ``model_main`` reads the cases in tests/cases and compares the model with their expected
outputs. The script tests/cases/gen_cases.py writes those files from a second implementation of the same rules
in Python, so the two have to agree case by case. It covers every drop reason, the bin and energy clamps,
offsets at both ends of their range, the interface page's epoch example, random epoch sequences across field
wraps at S = 4 to 24, the cyclic heads of the tournament, frame fields and saturating counters. The runner
also takes the FIFO model through bursts of 1 to 60 events from both parities of the first edge, back to back
and one every two cycles, and compares what it loses with the burst table.

Testbench
---------

Checks in every run
~~~~~~~~~~~~~~~~~~~

Each single that leaves the singles port is matched against its block's queue of expected events, so the
singles of one block must leave in event order while the interleaving between blocks is free. The table lists
what every run checks at each edge of its clock.

===========================================  =====================================================================
Check                                        Rule
===========================================  =====================================================================
Single words                                 Block, crystal, energy and corrected time equal the model's, in event
                                             order per block. No single is missing or extra.
Tag of each single                           Low six bits of the epoch field of its corrected time at the current S
Marker words                                 Only when due and enabled, equal to the due marker, in port order
Marker wait                                  At most 3 idle output cycles (valid low, ready high) while a marker is
                                             due. The count runs on while newer markers replace a waiting one.
Waiting word                                 ``singles_valid`` never falls and ``singles_data`` never changes while
                                             a word waits, except in a core reset
Output timing                                ``singles_*`` change only at core edges and ``ring_out_*`` only at
                                             ring edges or when a reset falls
Core reset at the singles port               ``singles_valid`` is low from the fourth core edge after the fall
Returned frames                              Every frame comes back 46 ring cycles after it was sent, 32 bits long,
                                             with the header unchanged, ACK from the addressed node, and read data
                                             equal to the mirror's register value. A refused write returns its data.
Between frames                               ``ring_out_frame`` low, and ``ring_out_data`` low once no reset has been
                                             seen for 80 ring cycles
Ring reset at the ring port                  ``ring_out_frame`` low from the first ring edge after ``ring_rst_n``
                                             falls until it rises
Frames around a ring reset                   A frame inside the ring returns no bit. One that has begun to leave
                                             ``ring_out_*`` returns the bits sent before the fall, and at most one
                                             more, and never resumes after a gap. A frame that starts within 4 ring
                                             cycles of the release comes back whole or not at all.
Frames around a core reset                   Every frame comes back whole, refused or not
Unknown values                               No X on ``singles_valid`` and ``ring_out_frame`` once the resets have
                                             acted, nor on ``singles_data`` or ``ring_out_data`` where they carry a
                                             word
Events after a core reset                    Events on the first two core edges after the rise are ignored, and the
                                             event on the third edge is taken
Drain at the end of each phase               Every expected single has left, no marker is still due, and the
                                             overflow, gap, window, zero and rate counters read back as counted
===========================================  =====================================================================

Nothing is judged before the resets have acted. The ring port counts from the edge after the first ring edge
that sees ``ring_rst_n`` low, and the singles port from the fourth core edge after ``core_rst_n`` falls. Every run
starts by pulling both resets low twice. From an unknown start a synchronized reset can already sit low, so its
registers see no falling edge the first time and the clock-gated registers behind them keep their start value.

Events only use flood words and crystals that the bench has loaded, because SRAM contents start unknown. Each
block has one flood word for its bins and a far word with the same codes at row 63 minus the row and group 7
minus the group, so that consecutive events differ in the top bit of both Anger bins. A frame that a reset may
legally drop or refuse is marked as such, and the run judges it by the rules of the ordering table on the
interface page. Frames still queued when a core reset falls expect no particular data.

Timing rules
~~~~~~~~~~~~

The bench numbers core edges as the interface page does, from 1 at the first rising edge of ``core_clk`` at
which ``core_rst_n`` is high, and it records for every ring edge how many core edges came before it. From these
two counts it finds, for any frame, the node's edge for a given bit and the core edge that serves the access.
We call the latter the access edge. It is the 4th core edge after the node's edge for bit 23 of a read or for
bit 0 of a write. For a frame that has not reached its node yet, the bench predicts the count from the two
clock periods, and it checks the prediction once the ring edge has passed. The timing and drops runs use these
rules as follows.

=============================  ==============================================================================
Rule                           Check
=============================  ==============================================================================
Overflow point                 A block whose traffic meets no back-pressure runs through the FIFO model.
                               Events that the model drops leave the block's expected queue, so every single
                               that must be lost and every one that must not is judged by identity, and
                               ``OVF`` must read the exact count. For back-to-back bursts and for one event
                               every two cycles, the bench also checks that the model loses exactly the
                               events that the burst table names.
Block latency                  The single of an isolated event is transferred the table's number of core
                               edges after the edge that took it, by lane and parity. Isolated means that
                               ``singles_ready`` is high, no other event is in the design and no frame is on
                               the ring.
Counter rows                   For ``ZERO``, ``GAP`` and ``WIN`` one drop event is placed so that, by the
                               table, the counter counts from one edge after a read's access edge to two
                               edges before it. Every row is covered from both parities of the taking edge.
Read under traffic             A read returns the counter's value from before the access edge, or in the chip
                               from before the next edge. The bench works out both from its own count of port
                               events. ``OVF`` counts at the edge after the one that dropped the event, by the
                               FIFO model, and ``RATE`` at the edge after the transfer.
Table word write               Each event of the block is decoded with the old and the new word, and its
                               single must match one of them. A table read falls 13 or 14 core edges after
                               the taking edge. Counted from the node's edge for bit 0 of the ``SRAM_CMD``
                               frame, a read at the 6th edge or before must use the old word and one at the
                               8th or later the new word. Once a single has used the new word, no later one
                               may use the old.
Counter clear                  A clear lands at the access edge of its frame and wins over a count at that
                               edge, so the counter then holds the counts of later edges only. This is judged
                               for ``OVF`` and ``RATE`` in the drops run.
Zero-delay edge                The interface page states that a zero-delay simulation of the RTL always gives
                               the earlier edge, and every simulation of this bench is zero-delay. Unless a run
                               gets ``+late_access``, a read must return the value from before the access
                               edge itself, a clear must land at that edge, and a table read at the 7th edge
                               must use the new word.
=============================  ==============================================================================

The latency table assumes that no ring access is under way, but a counter can only be seen through a read.
A read of a counter register touches no SRAM and no pipeline stage, so we take the counter rows to hold for
it. Each counter-row read is a single frame with nothing else on the ring.

Runs
~~~~

The bench takes ``+test=NAME`` and an optional ``+seed=N``, and reads the core period from ``+period_ns``. Each
run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog on the core cycle count ends a run that hangs.

==========  ==========  ===================================================================  =======================
Run         Ring clock  What it does                                                         Covers
==========  ==========  ===================================================================  =======================
workload    40 ns       All eight blocks in bursts of eight events two cycles apart, one     Throughput target,
                        burst per block every 64 cycles, so the offered load is exactly one  DR-1, power activity
                        single per cycle. Markers are on at S = 24 and one falls due during
                        the load. Prints ``FIGURE events_per_kcycle`` over a 4,096-cycle
                        steady window, and the window's bounds in ns.
resets      20 ns       A power-up in scan mode, then each reset alone and both together in  DR-4, DR-5, resets
                        mid-traffic from a random state, at the minimum length and longer.   table, ignore rules
                        Events on core edges 1 to 3 after each reset, frames starting 1 to
                        6 ring cycles after a ring reset, register values (``SRAM_WDATA``
                        and ``SRAM_RDATA`` among them) after each reset. Then each reset
                        asserted in every ring cycle of a read and of a write of ``EPOCH``
                        (cycles 6 to 18 and 30 to 42), after odd and even transfer counts,
                        and a core reset in each ring cycle around the address and the last
                        bit of a ``BASE0_A`` read and write of every partition, with
                        REFUSED, LOST and the final value judged. Ring resets at bits 0, 1,
                        7, 16, 24 and 31 of a frame that is leaving ``ring_out_*``, with
                        the next frame still in the ring. At every node a ring reset while
                        a core read is under way, then a core reset alone, after which
                        ``LOST`` must be clear. Afterwards every loaded SRAM word reads
                        back intact and traffic runs normally.
ring        12.5 ns     All sixteen SRAMs loaded and read back, with both ends of the        DR-2, SRAM address
                        flood map, table addresses 127 and 128 that wrap onto words 63 and   rules, overflow
                        0, and the address auto-increment. ``SRAM_RDATA`` keeps the word
                        of the last read command through a write to ``SRAM_ADDR`` and a
                        write command to the other block of the partition. Read-backs and
                        writes of every SRAM while events wait behind ``singles_ready``
                        low. A stall released with full FIFOs 0 to 7 core cycles after a
                        read-back's command, with exact overflow accounting and equal
                        losses in the four partitions.
drops       12.5 ns     Gap codes 0xFF, 0x40, 0x80 and 0xFE, window rejects at and around    Drop counters, clear
                        both edges, E = 0 with baselines, the energy clamp, FIFO overflow,   in the cycle of a drop,
                        and clears of OVF, GAP, WIN, ZERO and RATE while every cycle or      saturation
                        every other cycle brings a drop or a single, with the OVF and RATE
                        clears judged to the core edge. Each counter is cleared alone
                        while the others hold counts. Three passes of 131,200 cycles with
                        a drop event on every block in every cycle take every OVF, GAP,
                        WIN and ZERO counter past 65,536 drops, and each must read 0xFFFF.
                        The ring clock runs at 400 ns during these passes.
epoch       12.5 ns     Full load with 6% gap events at S = 3 (taken as 4), 6 and 8, over    DR-1
                        212, 81 and 81 epochs, each crossing the 2^32 timestamp wrap, with
                        offsets near 0, +32,767 and -32,768. Every single's full epoch is
                        rebuilt from its tag and the last marker.
ids         12.5 ns     Start from unknown state, ID and STATUS of nodes 0 to 4, frames to   DR-3, register map
                        nodes 5 to 7, reset values of every register, writable and unused
                        bits, read-only and unnamed registers, one single from each block.
merge       12.5 ns     Output held until every word waits at its merge, then the exact      Ordering table, cyclic
                        output order from the tournament: equal and near-equal times in      heads
                        both merges, and heads 0x00000000, 0x60000000 and 0xC0000000 with
                        lane 3 empty.
timing      12.5 ns     Isolated singles from every block, four each, from even and odd      Burst table, latency
                        taking edges. ``ZERO``, ``GAP`` and ``WIN`` reads around their       table, core access
                        counting edge. At every block port bursts of 40 events back to       timing, ordering table
                        back from both parities and one every two cycles, a random burst
                        of 60, and bursts of 13 to 17 events on blocks 2 and 5. Four
                        ``OVF`` reads of every block during a 260-event burst, and 32
                        ``RATE`` reads while singles leave under a random ready. Then at
                        least six ``SRAM_CMD`` writes of a table word while the block's
                        events read it, until the 7th core edge after the frame has been
                        seen at both parities.
shift       12.5 ns     Full load over 81 epochs at S = 8 after a core reset, then at S =    Epochs after a change
                        5, 12, 2 (taken as 4) and 24 without one, each crossing the 2^32     of S
                        timestamp wrap. After each change, singles whose field at the new
                        S equals the marked number or lies one below it must bring no
                        marker, and the markers that follow carry the kept wrap count.
==========  ==========  ===================================================================  =======================

The workload run applies the 40 ns ring period of the interface page. The other runs use a faster ring clock
to keep the map loads short, which is legal because the clocks are asynchronous. The resets run keeps 20 ns so
that its minimum reset of four ring cycles is still longer than nine core cycles.

The shift run changes S only while no single is under way, and a receiver's rebuild of a single's epoch is
checked only once a marker has been sent at the current S. The page leaves open which word a marker sent
before the change gives a receiver afterwards.

At the epoch run's load the number of markers is set by the free output cycles rather than by the epochs. At
S = 6 the run sees 35 markers over 81 epochs, and every free cycle with a marker due carries it. The run
therefore asks for one marker in every 31 epochs, which the tag rebuild needs, and leaves the prompt sending
to the marker wait check.

Long runs
~~~~~~~~~

The rates run brings every ``RATE`` counter to saturation. It sends 65,534 singles from every block at one word
per port cycle, reads every counter as 0xFFFE, sends one more single per block and reads 0xFFFF, sends 200 more
and reads 0xFFFF again, then clears the counters and counts three. It takes 554,581 core cycles, 12 s in
Verilator and 14 s in the four-state simulator, so it stays out of the sign-off set and out of CI.
``make bench-rates`` runs it on the RTL in the four-state simulator, and ``BENCH_SEED`` gives it a seed.

Lane latency test
~~~~~~~~~~~~~~~~~

tests/lane_latency_tb.sv is a separate testbench outside the sign-off runs. For each partition it sends one
event into block 0 and counts the core cycles from the word's appearance on lane slot 0 of that partition's
own lane output to its appearance on ``singles_data``. It prints one row per lane and fails if a lane takes more
than 8 cycles. It reads the partitions' lane output ports by hierarchical reference, which the sign-off bench
never does.

Scan and reset simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two short simulations run on the netlists outside the sign-off bench. ``make scan-shift-part`` puts the final
partition netlist in shift mode, with ``test_mode`` and ``scan_en`` high and both clocks at 40 ns. We fill every
chain with zeros and then shift in a marker bit and a pseudo-random pattern longer than the chain, seeded
differently for each chain. The marker must come out after exactly as many cycles as the stitching reported
flip-flops (565 for chains 0 to 6, 563 for chain 7 and 89 for chain 8), and every later bit must come out
unchanged. The return feedthrough is checked with random values. ``make scan-shift-top`` does the same on the
routed top with the four partition netlists, where a chain holds the top's own flip-flops and four times the
partition's chain.

``make reset-x-rtl``, ``reset-x-part`` and ``reset-x-top`` start from an unknown state in the four-state
simulator, with the kit's cell models. They hold both resets low for the minimum of 4 ring cycles with both
clocks running and all inputs idle, release them, and run 500 core cycles. Every control output must then be
known at every clock edge. At a partition these are the lane valids, credits, ring frame and data outputs,
forwarded clocks and resets, ``test_mode``, ``scan_en`` and ``part_id``. At the top they are ``singles_valid``,
``ring_out_frame`` and ``ring_out_data``. Data words count only while their valid is high, and the scan outputs
are not checked. We made sure that the scan check fails on a cut chain and on a chain one flip-flop short, and
that the reset check fails on a missing synchronous reset of ``singles_valid`` and on an open at
``lane_out_valid[0]``. Both top runs need the routed top with its chains stitched.

``make reset-flight`` runs a directed test on the top's RTL (tests/reset_flight_tb.sv). It loads one flood
map word and one table word through the ring, sends one event into block 0, and asserts ``core_rst_n`` for
the minimum of 4 ring cycles at every offset from 0 to 21 core cycles after the edge that took the event, at
both parities of that edge (44 trials). After each release a probe event must come out bit for bit at the
edge that the latency table gives, and no other single may appear (Kernite-SDF interface, section Resets).
The trial stops short of the feeder's output buffer, from which a single may still leave in the three edges
that the interface allows after a reset. It runs in about a second. ``make test-reset-flight`` also builds a
copy of the RTL in which a flood lookup's ``data_valid`` keeps its value through a reset, and passes only if
the test fails on it (offsets 10 and 11).

``make ack-reset`` (tests/ack_reset_tb.sv) works on the top node's ``EPOCH`` register, which lives in the core
domain. After an odd number of accesses it resets the core alone for 4 ring cycles and moves a read, or a
write and its read-back, so that the node accepts it at each ring edge from 4 before to 8 after the
release. Each offset has one answer by the interface page (Kernite-SDF interface, sections Frames and
Resets): cut, refused, or accepted with the right data and flags, with ``LOST`` read back each time, and no
assertion of the RTL may fire. The frame logic's copy of the core reset is asserted from the 1st edge
before the release through the 4th after it, so accesses taken 4 to 2 edges before the release are cut and
the first accepted edge is the 5th after it in this zero-delay run. The test
also reads the ring port's toggles by hierarchy, so it runs on the RTL only. ``make test-ack-reset`` runs it
on a copy of the RTL whose acknowledge synchronizer keeps its second stage through a reset, and passes only
if the test fails there.

Gated registers of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 puts the top's slowly changing registers behind clock gates (Kernite-SDF specification,
section Clock gating). Two of the feeder's groups loaded at every edge before, so their enables are derived
and get a test of their own. ``make feeder-hold`` (tests/feeder_hold_tb.sv) drives the feeder alone for
150,000 core cycles with random singles whose timestamps wrap the epoch field often, a random ready, a new
S from 0 to 31 every 200 to 3,000 cycles, under load as well, and core resets that fall between edges. At
every edge at which the shift gate or the wrap base gate is closed, its registers must hold exactly what
release 1.1 loaded there, and the run fails if it meets fewer than 40 changes of S (10 with a single
waiting), 200 wraps, 2,000 marker updates or 4 resets. It reads the feeder's registers by hierarchy, so it
runs on the RTL only. ``make test-feeder-hold`` also runs it on three copies of the feeder with one enable
narrowed, and passes only if each copy fails with its group named. One of them, a shift gate that compares
only bits 4 to 2 of S, passes all nine runs of the locked bench. ``make equivalence-gating`` proved the
netlists of the gated feeder and ring master equal to the release 1.1 RTL up to release 1.4.1. Since then
the feeder carries the rebase rule and the ring port the core side's ring reset at core edges, both changes
of behaviour against release 1.1, so the proof no longer applies and runs neither in CI nor in ``make
signoff``.

Lane rate and SRAM commands against a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three directed tests on the RTL (``make test-rtl-repairs``) hold the repairs of release 1.5. Each runs in a
few seconds and fails on a copy of the RTL with its repair taken out again.

``make lane-rate`` (tests/lane_rate_tb.sv) loads one flood map bin and its crystal's table word of both blocks
of a partition through the ring and gives both blocks an event at every second core edge, with rising
timestamps. It runs a partition alone at ``FIFO_DEPTH`` = 2 (1,500 events a block, on the same edges and with
block 1 one edge later, each lane word's credit back 3 cycles later), the top at depth 8 (750 and 1,500 events
a block, ``singles_ready`` high), and bursts of 16, 32 and 64 events a block at depths 2, 4 and 8, the first
lost event of the faulty design. Every event must come out in order and bit for bit, ``OVF0`` and ``OVF1``
must read 0 through the ring, and from 32 cycles after the first word a word must leave every cycle. On a
``crystal_corr`` whose stages load only when empty, all seven cases fail (372 of 3,000 events lost at depth 2,
0.875 words a cycle).

``make ring-reset-command`` (tests/ring_reset_command_tb.sv) writes word 5 of block 0's flood map, reads
another word, writes new data and sends ``SRAM_CMD`` = 1, and pulls ``ring_rst_n`` low for 6 ring cycles with
its fall swept from 26 to 44 ns after the node's ring edge for bit 0, in steps of 0.25 ns. Each fall runs
twice, once with one more register access ahead of the command, so that the request toggle stands at either
value when the reset comes (146 trials). Every trial starts from both resets at the same clock phase. The
command must run whole (word 5 new, ``SRAM_ADDR`` 6, ``SRAM_RDATA`` unchanged) or not at all (word 5 old,
``SRAM_ADDR`` 5). ``make core-reset-wdata`` (tests/core_reset_wdata_tb.sv) does the same with ``core_rst_n``,
its fall swept from 37 to 53 ns (65 trials), and word 5 must hold the old or the new data. The plants put
the ring reset back onto the request toggle (28 of 146 trials fail, the command runs twice and
``SRAM_ADDR`` reads 7) and ``SRAM_WDATA`` back onto the core reset's asynchronous clear (34 of 65 trials
write zeros).

Resets brought to part of the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A zero-delay simulation clears every register at one instant, so it never shows a register that loads a
mix of old bits and zeros at an edge because the reset reached some of its inputs first. The reset-skew
tests (``make test-reset-skew``) model that. ``scripts/reset_skew.py`` elaborates and flattens a level and
gives each named register bit that has an asynchronous reset a second reset input, ``skew_early_n``. A named
register with no asynchronous reset is left alone and logged, and a name that is not a register stops the
run. The testbench (tests/reset_skew_tb.sv) pulls ``skew_early_n`` low ahead of the core edge in question
and the reset pin 0.5, 4.5 or 8.5 ns later, and holds it low until the pin releases. Every trial starts at
the same clock phase from both resets.

==================  ================================================  =============================================  ===========
Test                Early registers and reset                         Must hold                                      Trials
==================  ================================================  =============================================  ===========
ring-reset-skew     ``cmd_addr[0]``, ``cmd_wdata[0]`` of node 0,      ``SRAM_CMD`` of 0x230 whole or not at all,     291
                    ring reset, falls 8 to 32 ns after bit 0          no other register changed
core-reset-skew     ``SRAM_ADDR``, block 0's slot return flag, core   word 0x0A5 old or new, word 0 and the other    486
                    reset, falls 30 to 70 ns, both SRAM phases        watched words kept
top-reset-skew      the same fields of node 4, ring reset             ``EPOCH`` old or new, nothing else changed     147
==================  ================================================  =============================================  ===========

On this release's RTL none of the named registers has an asynchronous reset, so the early input drives
nothing and the runs show that no named register clears at once. The same rule applies the tests to the
release 1.5 RTL (``tests/cases/reset_skew/before.patch``, applied in reverse), where each must fail: 54 of
291 trials (``SRAM_ADDR`` 0 and the word unchanged), 108 of 486 (word 0 takes the command's data) and 27 of
147 (``EPOCH`` 0x0012 for 0x0013). Every failing trial is one whose edge lies between the early fall and
the pin's fall. With no skew the release 1.5 RTL passes the ring and core cases.

The cases at one edge (tests/reset_skew_edge_tb.sv) split a node's registers, or the top's pipeline, around
a single edge. In the ring cases the early group falls from 20.25 ns before to 2.25 ns after the node's edge
in steps of 0.5 ns, and the pin 0.5, 9.5, 19.5 or 39.5 ns later. In the feeder case it falls from 8.25 ns
before to 17.25 ns after a core edge, and the pin 0.5, 4.5 or 8.25 ns later. The refuse case uses the
script's second mode (``--early-net``): the early registers read the named net through a copy of their
input logic in which it is gated by ``skew_early_n``, so the node's copy of the core reset reaches them
ahead of every other load. In the partition case the bench drives ``ring_in_data`` low at the early fall
when the skew log shows the upstream node's output register with an asynchronous reset, since that register
can then clear its data bit before its frame bit.

====================  ==============================================  ==============================================  ======
Test                  Early registers and reset                       Must hold                                       Trials
====================  ==============================================  ==============================================  ======
ring-bit0-reset-skew  ``history`` of node 0, ring reset around its    ``SRAM_WDATA2`` reads 0x67F2 or 0xBAAF, and an  368
                      edge for bit 0                                  ``SRAM_CMD`` cut there never runs as a read
top-bit0-reset-skew   ``history`` and the input register's data of    ``EPOCH`` old or new                            184
                      node 4, ring reset around the edge for bit 0
refuse-reset-skew     node 4's copy of the core reset at ``access``,  a read refused, zero data and ``LOST`` set, or  368
                      the request toggle and the request fields,      untouched with its true value; a write cut
                      around the edge for bit 23                      with ``LOST`` set
feeder-reset-skew     ``EPOCH``, the feeder's shift and marker word,  no marker after the fall, and each single that  156
                      core reset, S = 4 with markers disabled         moves is one not yet delivered, whole, with
                                                                      the tag that S = 4 gives
====================  ==============================================  ==============================================  ======

All four pass on this release's RTL. The make rule takes back ``tests/cases/reset_skew/before_1p7.patch``
(``git diff 51cb4c2 -- rtl/``), which gives the release 1.6 RTL, and ``before.patch`` from that, and every
case must fail there with its closing count. On the release 1.6 RTL they fail in 200 of 368 trials
(``SRAM_WDATA2`` reads 0x0001), 100 of 184 (``EPOCH`` reads 0x0000), 208 of 368 (the read returns
0x8202_0000, the data of the ``STATUS`` read before it, with ``LOST`` clear) and 79 of 156 (marker
0x8000_0000_0000_0000 at the second core edge after the fall). A first form of the release 1.7 RTL, whose
request toggle still cleared at once with the core reset, failed refuse-reset-skew in 4 trials: the core
side took the clear for a request and ran the previous write again, and its acknowledge ended the host's
write before the copy could cut it.

``make test-ring-reset-frame`` (tests/ring_reset_frame_tb.sv) writes ``BASE0_A`` at partition node 2, cuts a
second write to it with ``ring_rst_n`` (falls from 1.25 to 918.75 ns after the node's edge for bit 23, 368
trials), and then sends a frame to node 5, an ``ID`` read and a ``BASE0_B`` write, each first in turn.
``BASE0_A`` must keep its first value, ``BASE0_B`` must take its write, ``STATUS`` must read 0, and every
frame must come back as the interface page gives it. A ring port whose ``access`` bit outlives the ring
reset fails 246 trials: the cut write is issued at the last bit of the next frame with that frame's data.

Results
-------

The figures below come from ``signoff run signoff/sdf_top.toml --only bench,coverage,mutants -j 4`` and the same
command on signoff/sdf_part.toml, each given ``--out`` to a scratch folder, on the frozen RTL and the bench of
this page. Times are those of the top-level run.

==========  ======  ============  ========  =================================================================
Run         Result  Core cycles   Time (s)  Notes
==========  ======  ============  ========  =================================================================
workload    pass    34,933        1.0       1,000 singles per 1,000 cycles in the steady window
resets      pass    174,136       3.7       682 singles, 28 events ignored after resets
ring        pass    67,249        2.9
drops       pass    451,427       8.9       the three saturation passes take most of the time
epoch       pass    22,405        1.0       121, 35 and 44 markers at S = 4, 6 and 8
ids         pass    50,373        2.1
merge       pass    9,658         0.3
timing      pass    45,451        1.8       28 of 32 ``OVF`` reads and 7 of 32 ``RATE`` reads fell on an edge
                                            at which the counter moved
shift       pass    28,387        0.8       202 markers over the five settings of S
==========  ======  ============  ========  =================================================================

Together the nine runs take 22.4 s in Verilator, against the 40 s allowed. On the RTL they also pass in the
four-state simulator, and in Verilator from five random start states and from all ones. Sign-off's gate-level
check (``--only gatesim``) passes all nine runs on the synthesized and on the final netlist of each level, from
three random starts and from all ones, in 390 s at the top and 608 s at the partition. There the drops run takes
about 100 s on the final netlist. The rates run passes with ``make bench-rates`` in 14 s.

==============================  =====================  =====================  ========
Check                           ``sdf_top``            ``sdf_part``           Bar
==============================  =====================  =====================  ========
Line coverage                   100 % (617 lines)      100 % (466 lines)      90 %
Branch coverage                 100 % (318 branches)   100 % (242 branches)   90 %
Mutants over all modules        27 of 30 caught        27 of 30 caught        26
Mutants in control logic        17 of 20 caught        19 of 20 caught        14
==============================  =====================  =====================  ========

The mutant rows are those of release 1.1 (``make signoff`` at commit ebfe69a). The release 1.6 RTL, with
the release 1.3 bench patch, reads 100 % of 640 lines and 313 branches at the top and of 467 lines and 229
branches at the partition, and catches 28 of 30 and 17 of 20 mutants at the top and 28 of 30 and 18 of 20
at the partition (``make signoff`` at commit 7996a83). Release 1.5 read 647 and 312 at the top, 474 and 228
at the partition, and caught 28 of 30 and 17 of 20, and 27 of 30 and 19 of 20. Release 1.0 caught 30 of 30
and 18 of 20 at the top, 29 of 30 and 19 of 20 at the partition. In release 1.0, at the top, five drawn
mutants were proved equivalent and five were set aside by the sign-off rules (idle RAM
pins, unused reads and scan mode). At the partition four were proved equivalent and two were set aside. The
model runner passes all 3,432 cases. Lane latency measured 7, 6, 5 and 4 cycles for lanes 0 to 3, against the
bound of 8.

Every new check was seen to fail once. We ran a scratch copy of the bench with one expectation moved, in the
four-state simulator, and the run failed with the message of that check.

========================================  ========  ==========================================================
Expectation moved                         Run       Failure
========================================  ========  ==========================================================
``FIFO_DEPTH`` of the model 9             timing    singles of the wrong events, and ``OVF`` above the model's
                                                    count. The model runner fails 93 burst cases.
Burst table loses the 18th, not the 16th  timing    FIFO model and burst table disagree on event 16
``OVF`` after a burst one higher          timing    ``OVF`` read back one below the expectation
Lane latency one edge later               timing    every isolated single transferred one edge early
Counter rows one edge later               timing    ``ZERO``, ``GAP`` and ``WIN`` reads one edge late
Access edge the 5th                       timing    counter reads outside the window, ``OVF`` and ``RATE``
                                                    among them
Access edge the 3rd                       timing    counter reads one edge late by the zero-delay rule
Table write one edge earlier              timing    a read at the 7th edge used the old word
Table write one edge later                timing    a read at the 6th edge used the new word
Old word injected after a new one         timing    old word after the new one, and at the 25th edge
Clear landing one edge later              drops     ``OVF1`` and ``OVF0`` one count above the expectation
Wrap count cleared by a change of S       shift     markers without the wrap count, and wrong rebuilds
Equal field taken as newer                shift     expected marker never sent
``SRAM_RDATA`` following ``SRAM_ADDR``    ring      ``SRAM_RDATA`` reads kept the word of the last read
``LOST`` expected after the two resets    resets    ``STATUS`` read 0 at all five nodes
``RATE`` expected to wrap at 0x10000      rates     ``RATE`` read 0xFFFF where the wrap expects 199
========================================  ========  ==========================================================

Two RTL faults were found by the bench and fixed before the freeze.

==============================  ======================================================  ======================
Run                             Before the fix                                          After
==============================  ======================================================  ======================
resets                          The tail of a frame cut by a ring reset came back as a  pass
                                runt, 16 to 27 bits long
epoch                           A due marker waited 34 to 190 free cycles at full       pass
                                load, so singles more than 31 epochs past it were
                                rebuilt to the wrong epoch
==============================  ======================================================  ======================

The frozen RTL keeps every rule that the new checks hold it to: the burst table, the latency table for every
lane and both parities, the access edge of reads, writes and clears, and the table word ordering.

Mutant survivors
~~~~~~~~~~~~~~~~

Three mutants that survived before are now caught. The inverted acknowledge of a partition node (ring_node.v
line 221) makes every register read sample its register one core edge late. That lies inside the chip's window,
so only the zero-delay edge of the timing run's reads catches it. The inverted load of ``rdata_block``
(ring_node.v line 145) makes ``SRAM_RDATA`` follow ``SRAM_ADDR[10]``, which the ring run now catches. The
other survivors cannot be told apart at the ports, but for two that directed tests of their own catch.

===============  =========  ===========================================================================
Mutant           Level      Change, and why the ports never show it
===============  =========  ===========================================================================
ring_port.v 268  top        ``core_busy`` stuck at 1 on the core side of a partition node's crossing
                            (control draw; line 247 in release 1.6, 251 in release 1.5). ``core_busy`` only gates the
                            acknowledge, and ``core_ack`` is high only while a request is under way: a
                            register access answers in the cycle of its request, and an ``SRAM_CMD``
                            ends with ``ram_req``, which only a command sets and the core reset clears
                            at the same edge as ``core_busy``. The mutant is therefore equivalent.
ring_port.v 157  partition  ``access`` without its ring reset (control draw; line 137 in release 1.6). Not
                            equivalent. Since release
                            1.6 the request fields and the acknowledge outlive a ring reset, so the
                            answer of a cut access still clears the bit, and the resets run no longer
                            sees it. A write cut between its address and its last bit, though, leaves the
                            bit set with its fields, and the next frame's last bit issues it with that
                            frame's data. ``make test-ring-reset-frame`` catches it (246 of 368 trials);
                            sign-off's count runs the bench alone, so it stays a survivor there.
crystal_corr.v   top        Release 1.0 only, where the register still had a load enable.
                            ``issue`` inverted as the load enable of ``read_energy`` (line 77), which then
                            loads at every edge but the issue edge. The flood lookup's output register
                            holds its energy up to the issue edge, because it only reloads after its valid
                            has fallen. The edge after the issue therefore loads the issued energy, and the
                            capture one edge later takes it.
crystal_corr.v   partition  Table SRAM enabled in every cycle (line 104; 86 in release 1.0, 97 up to
104                         release 1.4.1). The extra
                            cycles only read, at the last address. The pipeline's data register and the
                            ring capture register load only at the edge right after a read that the
                            design makes in any case, and writes keep their own enable, so no register
                            ever takes an extra read.
sync_2ff.v 12    partition  Second stage of the ring-side acknowledge synchronizer without its reset (all
                            draw). Not equivalent. After an odd number of accesses the stage keeps a 1
                            through a reset of the crossing, and the node sees an acknowledge that never
                            came. An access accepted at the first edge that the node takes after a core
                            reset ends at once: a write is dropped while the frame reports it done, and the
                            RTL's ``request_held`` assertion fires. The resets run did not reach that edge
                            with seeds 1 to 8, and the bench is locked in this release. A directed test of
                            its own (``make test-ack-reset``, tests/ack_reset_tb.sv) moves a read and a
                            write over every ring edge from 4 before to 8 after the release and catches
                            this mutant at the first accepted edge. Sign-off's mutant count runs the bench
                            alone, so the survivor stays in that count. Release 1.0's run set this mutant
                            aside by rule and drew another.
sram_flood.v 14  partition  Flood map enable no longer blocked by ``test_mode`` (all draw). In functional
                            mode ``test_mode`` is 0 and the term is 1 anyway. The mutant differs only in
                            scan capture, which the bench does not run. Release 1.0's run set it aside as a
                            scan mode mutant. Release 1.1 moved the clock gates' test pins from
                            ``test_mode`` to ``scan_en``, and the rule no longer takes it.
clock_gate.v 9   top        Clock inverted at the clock pin of one gate, the output register gate of a
                            correction (all draw). Its registers then load at the falling edge before the
                            rising edge that would load them, with the same data, since the product
                            registers feeding them change only at rising edges. They load only while their
                            valid bit is low, and the merge takes them only once that valid bit, set at the
                            rising edge, is high, so the ports never see the half cycle.
sram_table.v 14  top        Table enable no longer blocked by ``test_mode`` (all draw), as the flood map's
                            at the partition: it differs only in scan capture.
reset_sync.v 19  top        A core reset synchronizer's bypass never taken (all draw). ``test_mode`` is 0
                            in every run of the bench, so the mutant differs only in scan mode.
flood_lookup.v   top        ``data_valid`` of a flood lookup without its reset (control draw, twice, in two
127                         blocks). Not equivalent: a core reset that meets the one cycle in which a flood
                            map word waits in the data register leaves the bit set, and the stale word
                            comes out after the reset. The resets run did not meet that cycle, and the
                            bench is locked in this release. A directed test of its own
                            (``make test-reset-flight``, tests/reset_flight_tb.sv) puts a core reset at
                            every offset from 0 to 21 cycles after an event, at both parities, and catches
                            this mutant at offsets 10 and 11. Sign-off's mutant count runs the bench
                            alone, so the survivor stays in that count.
reset_sync.v 19  partition  Ring reset synchronizer of a partition bypassed (all draw). Since release 1.7
                            its output only gates the request toggle's write, which then sees the pin
                            itself: the same fall, and a release two ring edges earlier, while the frame
                            logic is still held by its own two-stage copy and sends no write. The
                            mutant is therefore equivalent at the ports.
===============  =========  ===========================================================================

Known weaknesses
----------------

- The survivors above rest on arguments, not on a proof. The ``sync_2ff.v`` and ``flood_lookup.v`` survivors
  are real escapes of the locked bench, and only the two directed reset tests catch them. The partition's all draw catches 27 of 30 in release 1.1, against 29 of 30 in
  release 1.0, because sign-off no longer sets two of the same mutants aside.
- The exact overflow point is checked only for traffic without back-pressure, which is where the interface page
  fixes it. Runs with the output stalled still accept any subsequence of the events, check that ``OVF`` equals
  the number lost, and check that the four partitions lose the same number of events.
- The block latency is checked only for isolated events, as the page gives it. The counter rows are seen
  through counter reads, which the latency table's premise of no ring access does not strictly cover.
- A ``GAP``, ``WIN`` or ``ZERO`` clear in the cycle of a drop is still checked by bounds. In the drops run these
  counters move while four blocks carry traffic, and the latency table holds only without other traffic. The
  ``OVF`` and ``RATE`` clears are judged to the edge.
- The zero-delay edge of every access is a property of the simulation. In the chip a read or clear can act one
  edge later, and ``+late_access`` relaxes the bench to that window. Without the zero-delay edge, the inverted
  acknowledge of ring_node.v line 221 survives.
- The rates run is outside the sign-off set, so no mutant meets a saturating ``RATE`` counter.
- In the locked bench S changes only between traffic, and the page of release 1.2 does not say what counts
  as a wrap when S grows so far that the kept field no longer fits. Release 1.3 answers both (Kernite-SDF
  interface, section Changes of S), and its patched bench (``eco/bench.patch``) adds the rebase run, which
  changes S under full load, with the port stalled, back to back, with markers off and across the wrap,
  and rebuilds every single by the receiver rule. It checks the order of words at the port, not the cycles of
  the page's table, and it takes the output buffer as full after three stalled cycles, which the port does
  not show. The locked bench's own runs keep their release 1.2 rules.
- A ring write and a pipeline read of one flood map word are never issued together.
- ``singles_data`` is not checked while ``singles_valid`` is low, and ``scan_out`` is not checked at all.
- Whether a marker waits is judged from the port, where an idle cycle stands for a free cycle. A free cycle in
  which the output still holds an earlier word is not seen.
- REFUSED for a read whose crossing a core reset hits is only judged at the extremes. Between them, REFUSED and
  LOST must agree, and the data must be the old value when the read was not refused.
- The reset-skew tests run each case at one clock phase, so only the reset's place against one edge is
  swept, not the 17 to 26 ns over which that edge can lie. The skew has two groups, each falling at one
  instant, and other splits, partial clears and metastable captures are not modelled. ``SRAM_ADDR`` always
  clears whole in the release 1.5 runs, so the watched words of a partly cleared address are never hit. The
  runs simulate Yosys's elaboration of the RTL in zero delay, not the RTL or a netlist, and without the
  RTL's assertions. Only the named registers are skewed, and every other register takes its reset as the
  RTL gives it, in one instant. The refuse case splits one net's loads, not a register's own reset.
- The directed reset tests run at one partition on its own, or at the top for ``top-reset-skew``, and in
  the simulator alone, not in Verilator.
- Argued and not simulated: a lane buffer at the top can take a whole but stale entry when a partition's
  lane station clears at once against the buffer's edge, and the argument that the top's copy of the core
  reset clears it before it reaches the singles port rests on the three registers between them (Kernite-SDF
  specification, section Resets and scan). The skew runs split two groups at one edge and do not model a
  copy that resolves a reset one edge later in one partition than in the top.
- ``make ring-reset-command`` also passes with the SRAM write flag read from the request data again, because
  the request fields now keep their values through a ring reset. The held flag guards a change of those
  fields while a command runs, which needs a new request within the few core cycles of the command, and no
  test drives that.
- ``make lane-rate`` runs one partition's two blocks at the peak rate, not several partitions at once.
  Partitions at the peak together exceed the singles port's one word a cycle, which the interface page
  leaves to the FIFOs.
