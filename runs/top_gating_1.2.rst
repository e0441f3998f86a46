Clock gating of the top's slow registers, release 1.2
=====================================================

Sign-off's power report of the release 1.1 top over the workload's steady window (one event per eight
cycles per block, 1,000 singles per 1,000 cycles at the port) gave the top's own cells 7.783 mW at the
typical corner. The 614 flip-flops on the free-running clocks drew 2.83 mW of it (36%), although most of
them hold their value for thousands of cycles. These groups of the report are the reason for the change:

==============================================================================================  =====  ==========
Register group (window power report)                                                            Flops  Power (mW)
==============================================================================================  =====  ==========
``u_ring.g_rate[k]``, the eight ``RATE`` counters                                               128    0.588
``u_feeder.singles_data``, output register with synchronous reset and enable                    64     0.394
``u_feeder.wrap_base``, ``wrap_next``, loaded every cycle                                       64     0.322
``u_feeder.marker_epoch``, ``marked_field``, ``wraps``, ``marked_aligned``, behind an enable    123    0.619
``u_feeder.field_mask``, ``shift``, ``field_width``, loaded every cycle                         38     0.192
``u_ring.u_port``, ring port request, command and read data registers                           100    0.223
``u_laneN`` count, write and read pointers, credit                                              52     0.29
==============================================================================================  =====  ==========

Change
------

We put 14 more clock gates into the top's RTL, each with its test pin on ``scan_en`` as every gate of the
design (Kernite-SDF specification, section Clock gating). The eight ``RATE`` counters and ``EPOCH`` in
``ring_master`` take the load condition they had as a multiplexer select, and so do the feeder's marker
word, aligned marked field and wrap count. The feeder's shift group and its two shifted counts loaded at
every edge, so their enables are derived: the shift group changes only when ``next_shift`` differs from
``shift``, and the shifted counts only in the cycle after an edge that set ``wrap_fresh`` or ``realign``.
A comment in the RTL gives each of these two arguments in a sentence. Every gated group keeps its
asynchronous reset. The ring port registers, which carry the crossing, and the singles output register,
which has a synchronous reset, stay on the free clock. ``ring_master`` gets a ``scan_en`` input for its
gates, and ``sdf_top`` connects it.

Every register takes the same value at the same edge as before. Two checks stand behind that beyond the
locked bench. The new directed test ``make test-feeder-hold`` holds the two derived groups against what
release 1.1 would have loaded, at every edge with the gate closed, and ``make test-equivalence-gating``
proves the netlists of both changed modules equal to the release 1.1 RTL from reset (Kernite-SDF
verification, section Gated registers of the top).

Runs
----

All runs are on the RTL of the change. The release 1.1 figures come from a clean copy of commit f4e7cfd,
whose RTL and bench equal those of ebfe69a, with the same sign-off command without the lock check. The
sign-off runs were::

  signoff run signoff/sdf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_rtl_function
  signoff run signoff/sdf_part.toml --only lock,design --out build/signoff_rtl_part

==================================  ================================================================================
Run                                 Result
==================================  ================================================================================
``sdf_top`` function                SIGNOFF PARTIAL, 5 of 5 checks pass: all nine bench runs, lines 100% (623 of 623),
                                    branches 100% (300 of 300), mutants 27 of 30 and 17 of 20
``sdf_part`` lock and design        SIGNOFF PARTIAL, 2 of 2 checks pass
``make lane-latency``               7, 6, 5 and 4 cycles for lanes 0 to 3
``make test-reset-flight``          44 trials pass, and the copy without the reset of ``data_valid`` fails at
                                    offsets 10 and 11
``make test-ack-reset``             22 trials pass, and the stale acknowledge fails at offset 3
``make reset-x-rtl``                pass at both levels
``make bench-rates``                pass, 554,581 core cycles
``make test-feeder-hold`` (new)     pass, and each of the three narrowed copies fails with its group named
``make test-equivalence-gating``    four proofs equal, and the narrowed copy unequal
==================================  ================================================================================

The feeder hold test printed::

  FEEDER HOLD PASS: 149990 edges, 93 changes of S (60 with a single waiting), 3642 wraps, 54334 marker updates, 4 core resets

and the equivalence target::

  coinc_feeder release_proof: equivalence: equal
  coinc_feeder rtl_proof: equivalence: equal
  ring_master release_proof: equivalence: equal
  ring_master rtl_proof: equivalence: equal
  narrowed feeder: equivalence: not equal

Each proof starts from the reset with ``scan_en`` held low, with registers matched by behaviour and not one
to one, and the checker's certificate of each was accepted. The checker's own lines are kept with the
tools' log excerpts.

The mutant draw of the release RTL and of the change catch the same 27 of 30 and 17 of 20, and the
survivors are the same six mutants as before (Kernite-SDF verification, section Mutant survivors). The
draw of the change puts three mutants into the changed code, a gated clock stuck at 0 at the aligned
field's gate, ``marked_aligned[14]`` inverted and ``shift_q[3]`` stuck at 1, and the bench catches all
three. The control draw no longer meets the ``RATE`` enable, which it caught in release 1.1.

The narrowed copies of the hold test were also run through the locked bench in the four-state simulator.
The wrap base gate without ``realign`` or without ``wrap_fresh`` fails the shift run. The shift gate that
compares only bits 4 to 2 of S passes all nine runs, so only the hold test catches it.

Cells and flip-flops
--------------------

``make synth-top`` needs the partition's timing views, which this build did not have. We ran the
project's synthesis script on the top's RTL directly, with ``SYNTH_MACRO_LIBS`` set to a Liberty file of
``sdf_part`` that holds its pins and area alone, written from the partition's port list, and with the top's
own constraints. The release 1.1 RTL was synthesized the same way. The counts are of the top's own cells,
without the four partitions, and the flip-flops are sorted by the net at their clock pin.

============================  ===============  ===============
Synthesis of ``sdf_top``      Release 1.1 RTL  Release 1.2 RTL
============================  ===============  ===============
Cells                         10,025           9,551
Logic cells                   9,389            8,909
Buffers                       634              640
Area (um2)                    245,582          241,634
Flip-flops                    3,752            3,752
Behind a clock gate           3,138            3,503
On ``core_clk``               539              174
On ``ring_clk``               75               75
Clock gates                   54               68
============================  ===============  ===============

The release 1.1 run reproduces the 614 free-running and 3,138 gated flip-flops of the signed-off top. Its
cell count differs from the 9,419 of sign-off's size check, which reads the netlist synthesized with the
partition's timing views, so only the difference between the two columns is meaningful.

A static timing check of the two netlists as synthesized, with ideal clocks and no repair, gives the new
gates' enables these slacks at the slow corner: +0.21 ns for the wrap count, +0.38 ns for the aligned
field and +0.50 ns for the marker word, all on ``update`` from the check register through the epoch
compare, and +2.5 ns or more for the ``RATE`` gates. Release 1.1 had the same ``update`` on the selects of
the marker registers' multiplexers. The merge head gates, whose logic did not change, read -0.47 to
-0.90 ns in the new netlist and -0.07 to -0.56 ns in the release 1.1 netlist at this stage.

Expected power
--------------

The gated registers drew about 1.72 mW in the window by the report's groups, and another 0.06 mW for
``marker_tag`` and ``EPOCH`` at the same 4.6 uW a flip-flop. A ``RATE`` gate opens once in eight cycles at
the workload, which leaves about 0.07 mW of the counters' 0.588 mW. The epoch registers change only at a
wrap or a change of S, but the D pins of the marker word and aligned field follow every single in the
check register, so part of their 0.62 mW stays. The 14 gates add about 0.03 mW. We expect the top's own
power in the window to fall by 1.4 to 1.7 mW, from 7.783 mW to about 6.2 mW, before any saving in the
clock tree, which now drives 365 fewer free-running sinks.

Not run
-------

- No layout of the changed top was built, so sign-off's power and timing of the window were not measured,
  and the saving above is an estimate. The top's floorplan, clock tree and the ``scan_en`` tree, which
  gains 14 loads, were not rerun.
- The gate-level simulation, the scan shift of the top and the flat timing were not run. A gate's clock
  pin sits ahead of its own subtree, so the ``update`` paths into the three feeder gates above must be
  read again on the routed top.
- An equivalence of the whole top, old against new with the partitions as boxes, ended without an answer
  twice, after 639 s and 830 s of search. Only the two changed modules are proved, and the
  top's own change is the one ``scan_en`` connection of ``ring_master``.
