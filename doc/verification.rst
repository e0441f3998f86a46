Kernite-SDF verification
========================

We verify ``sdf_top`` against a reference model that was written from the interface page (Kernite-SDF interface)
and the specification, without looking at the RTL. The testbench ``sdf_tb`` treats the design as a black box: it
drives the block ports, the singles handshake and the register ring, and judges only what it sees at the ports.
Registers and counters are checked by reading them over the ring. The same bench runs in Verilator and in the
four-state simulator, so it keeps to constructs that both accept. tools/README.rst gives the command lines.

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
==========================  ==================================================================================

The model draws its stimulus from a pseudo-random source of its own, so both simulators see exactly the same
events for a given seed.

The model runner ``model_main`` reads the cases in tests/cases and compares the model with their expected
outputs. The script tests/cases/gen_cases.py writes those files from a second implementation of the same rules
in Python, so the two have to agree case by case. It covers every drop reason, the bin and energy clamps,
offsets at both ends of their range, the interface page's epoch example, random epoch sequences across field
wraps at S = 4 to 24, the cyclic heads of the tournament, frame fields and saturating counters.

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
                        the next frame still in the ring. Afterwards every loaded SRAM word
                        reads back intact and traffic runs normally.
ring        12.5 ns     All sixteen SRAMs loaded and read back, with both ends of the        DR-2, SRAM address
                        flood map, table addresses 127 and 128 that wrap onto words 63 and   rules, overflow
                        0, and the address auto-increment. Read-backs and writes of every
                        SRAM while events wait behind ``singles_ready`` low. A stall
                        released with full FIFOs 0 to 7 core cycles after a read-back's
                        command, with exact overflow accounting and equal losses in the
                        four partitions.
drops       12.5 ns     Gap codes 0xFF, 0x40, 0x80 and 0xFE, window rejects at and around    Drop counters, clear
                        both edges, E = 0 with baselines, the energy clamp, FIFO overflow,   in the cycle of a drop,
                        and clears of OVF, GAP, WIN, ZERO and RATE while every cycle or      saturation
                        every other cycle brings a drop or a single. Each counter is
                        cleared alone while the others hold counts. Three passes of 131,200
                        cycles with a drop event on every block in every cycle take every
                        OVF, GAP, WIN and ZERO counter past 65,536 drops, and each must
                        read 0xFFFF. The ring clock runs at 400 ns during these passes.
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
==========  ==========  ===================================================================  =======================

The workload run applies the 40 ns ring period of the interface page. The other runs use a faster ring clock
to keep the map loads short, which is legal because the clocks are asynchronous. The resets run keeps 20 ns so
that its minimum reset of four ring cycles is still longer than nine core cycles.

At the epoch run's load the number of markers is set by the free output cycles rather than by the epochs. At
S = 6 the run sees 35 markers over 81 epochs, and every free cycle with a marker due carries it. The run
therefore asks for one marker in every 31 epochs, which the tag rebuild needs, and leaves the prompt sending
to the marker wait check.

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

Results
-------

The figures below come from ``signoff run signoff/sdf_top.toml --only bench`` and ``--only coverage,mutants``
on the frozen RTL and the bench as committed.

==========  ======  ============  ========  =================================================================
Run         Result  Core cycles   Time (s)  Notes
==========  ======  ============  ========  =================================================================
workload    pass    34,933        1.1       1,000 singles per 1,000 cycles in the steady window
resets      pass    172,597       5.4       682 singles, 28 events ignored after resets
ring        pass    58,793        2.4
drops       pass    451,427       12.3      three saturation passes take 10 s
epoch       pass    22,405        1.0       121, 35 and 44 markers at S = 4, 6 and 8
ids         pass    50,373        2.0
merge       pass    9,658         0.4
==========  ======  ============  ========  =================================================================

Together the seven runs take 24.5 s in Verilator, against the 40 s allowed. On the RTL they also pass in the
four-state simulator, and in Verilator from five random start states and from all ones. Sign-off's gate-level
check (``--only gatesim``) passes all seven runs on the synthesized and on the final netlist, from three random
starts and from all ones, in 340 s. There the drops run takes about 100 s on the final netlist.

==============================  =====================  ========
Check                           Figure                 Bar
==============================  =====================  ========
Line coverage                   100 %                  90 %
Branch coverage                 100 %                  90 %
Mutants over all modules        30 of 30 caught        26
Mutants in control logic        17 of 20 caught        14
==============================  =====================  ========

Five drawn mutants were proved equivalent and five were set aside by the sign-off rules (idle RAM pins and
scan mode). The model runner passes all 2,952 cases. Lane latency measured 7, 6, 5 and 4 cycles for lanes 0 to
3, against the bound of 8.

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

Known weaknesses
----------------

- Three control mutants survive, and we found no legal stimulus that shows them at the ports. A stuck busy bit
  on the core side of a partition node's crossing (ring_port.v line 235) acts only if an SRAM command finishes
  after a ring reset has released the crossing, but every command ends within a few core cycles and the reset
  lasts at least 160 ns. The inverted acknowledge of a partition node (ring_node.v line 221) acknowledges an
  SRAM command before its access and every other access one core cycle late. Neither shows, because frames
  are at least 34 ring cycles apart and the interface page does not fix when a read samples its register. The
  inverted load of the energy in the table read stage (crystal_corr.v line 77) reloads a value that cannot
  change before it is used, because the stage before holds its word until the read is captured.
- A counter clear in the cycle of a drop is checked by bounds, not by cycle. The bench catches a drop that wins
  over the clear, because the counter then keeps its old value, but it cannot tell a clear that wins from one
  that leaves a count of 1, since the crossing delay is not given to the cycle.
- The ``RATE`` counters are never driven to saturation. Each takes 65,536 singles from one block, which is
  131,072 cycles for every pair of blocks.
- The exact overflow point is not checked, because the interface page does not give ``FIFO_DEPTH``. Overflow
  runs accept any subsequence of the events, check that OVF equals the number lost, and check that the four
  partitions lose the same number of events.
- The latency of a single through a block pipeline is not checked, because the pages fix the cycles of each
  unit but not the alignment to the SRAM port schedule.
- ``singles_data`` is not checked while ``singles_valid`` is low, and ``scan_out`` is not checked at all.
- Whether a marker waits is judged from the port, where an idle cycle stands for a free cycle. A free cycle in
  which the output still holds an earlier word is not seen.
- REFUSED for a read whose crossing a core reset hits is only judged at the extremes. Between them, REFUSED and
  LOST must agree, and the data must be the old value when the read was not refused.
- The marked epoch after a change of S is not checked. The bench changes S only right after a core reset.
- A write and a pipeline read of the same table word, whose outcome depends on timing, are never issued
  together.
