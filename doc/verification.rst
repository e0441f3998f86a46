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
``ring_transaction``        One frame on the ring and the rules its returned frame must keep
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
Idle output with a marker due                At most 7 idle cycles in a row while ``singles_ready`` is high
Waiting word                                 ``singles_valid`` never falls and ``singles_data`` never changes while
                                             a word waits, except in a core reset
Output timing                                ``singles_*`` change only at core edges and ``ring_out_*`` only at
                                             ring edges or when a reset falls
Core reset at the singles port               ``singles_valid`` is low from the fourth core edge after the fall
Returned frames                              Every frame comes back 46 ring cycles after it was sent, 32 bits long,
                                             with the header unchanged, ACK from the addressed node, and read data
                                             equal to the mirror's register value
Between frames                               ``ring_out_frame`` low, and ``ring_out_data`` low once no reset has been
                                             seen for 80 ring cycles
Resets at the ring port                      ``ring_out_frame`` low while either reset is low
Unknown values                               No X on ``singles_valid`` and ``ring_out_frame`` after the first reset,
                                             nor on ``singles_data`` or ``ring_out_data`` where they carry a word
Events after a core reset                    Events on the first two core edges after the rise are ignored, and the
                                             event on the third edge is taken
Drain at the end of each phase               Every expected single has left, no marker is still due, and the
                                             overflow, gap, window, zero and rate counters read back as counted
===========================================  =====================================================================

Events only use flood words and crystals that the bench has loaded, because SRAM contents start unknown. A
frame that a reset may legally drop or refuse is marked as such, and the run judges it by the rules of the
ordering table on the interface page.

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
resets      20 ns       A power-up in scan mode, then each reset alone and both together    DR-4, DR-5, resets
                        in mid-traffic from a random state, at the minimum length and        table, ignore rules
                        longer. Events on core edges 1 to 3 after each reset, frames
                        starting 1 to 6 ring cycles after a ring reset, register values
                        after each reset. Then each reset asserted in every ring cycle of
                        a read and of a write of ``EPOCH`` (cycles 6 to 18 and 30 to 42),
                        after odd and even transfer counts, with REFUSED, LOST and the
                        final value judged. Afterwards every loaded SRAM word reads back
                        intact and traffic runs normally.
ring        12.5 ns     All sixteen SRAMs loaded and read back, with both ends of the        DR-2, SRAM address
                        flood map, table addresses 127 and 128 that wrap onto words 63 and   rules
                        0, and the address auto-increment. Read-backs and writes of every
                        SRAM while events wait behind ``singles_ready`` low. A stall
                        released with full FIFOs 0 to 7 core cycles after a read-back's
                        command, with exact overflow accounting.
drops       12.5 ns     Gap codes 0xFF, 0x40, 0x80 and 0xFE, window rejects at and around    Drop counters, clear
                        both edges, E = 0 with baselines, the energy clamp, FIFO overflow,   in the cycle of a drop
                        and clears of OVF, GAP, WIN, ZERO and RATE while every cycle or
                        every other cycle brings a drop or a single.
epoch       12.5 ns     Full load with 6% gap events at S = 3 (taken as 4), 6 and 8, over   DR-1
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

Lane latency test
~~~~~~~~~~~~~~~~~

tests/lane_latency_tb.sv is a separate testbench outside the sign-off runs. For each partition it sends one
event into block 0 and counts the core cycles from the word's appearance on lane slot 0 of that partition's
own lane output to its appearance on ``singles_data``. It prints one row per lane and fails if a lane takes more
than 8 cycles. It reads the partitions' lane output ports by hierarchical reference, which the sign-off bench
never does.

Results
-------

The table gives the state on the first complete RTL, in both simulators.

==========  ========  ====================================================================================
Run         Result    Cause of failure
==========  ========  ====================================================================================
workload    pass      1,000 singles per 1,000 cycles
resets      fail      A ring reset in the first ten bits of a frame lets the rest of the frame come back
                      as a runt. ``ring_out_frame`` stays high while ``core_rst_n`` is low.
ring        pass
drops       pass
epoch       fail      Markers starve at full load: the output idles for up to 190 cycles while a marker is
                      due, so singles 34 epochs past the last marker cannot be rebuilt.
ids         pass
merge       pass
==========  ========  ====================================================================================

Lane latency measured 6, 5, 4 and 3 cycles for lanes 0 to 3, against the bound of 8. The model runner passes
all 2,952 cases. All seven runs take about 20 s together in Verilator. The coverage and mutant checks of
sign-off have not been run on this bench yet.

Known weaknesses
----------------

- A counter clear in the cycle of a drop is checked by bounds, not by cycle. The bench catches a drop that wins
  over the clear, because the counter then keeps its old value, but it cannot tell a clear that wins from one
  that leaves a count of 1, since the crossing delay is not given to the cycle.
- The counters are never driven to saturation at 0xFFFF. That would take 65,536 drops, about two seconds of
  simulation per counter.
- The exact overflow point is not checked, because ``FIFO_DEPTH`` is a parameter that the bench cannot see.
  Overflow runs accept any subsequence of the events and then check that OVF equals the number lost.
- The latency of a single through a block pipeline is not checked, because the pages fix the cycles of each
  unit but not the alignment to the SRAM port schedule. A wrong reset value of the schedule's phase bit only
  shifts outputs by a cycle and goes unseen.
- ``singles_data`` is not checked while ``singles_valid`` is low, and ``scan_out`` is not checked at all.
- Whether a marker waits is judged from the port. Single idle cycles while a marker is due are allowed,
  because the port cannot show whether a single was waiting inside the top.
- REFUSED for a read whose crossing a core reset hits is only judged at the extremes. Between them, REFUSED and
  LOST must agree, and the data must be the old value when the read was not refused.
- The marked epoch after a change of S is not checked. The bench changes S only right after a core reset.
- A write and a pipeline read of the same table word, whose outcome depends on timing, are never issued
  together.
