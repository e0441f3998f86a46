Scan chains and lockup latches, release 1.4
===========================================

Each of the 22 spare sets of release 1.4 is one run of its scan chain: its eight flip-flops, clocked from
the spare branch earlier than any chain flop, and a lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied
high, ``GATE_N`` on the set's gated clock) at the run's exit (Kernite-SDF partition floorplan, section
Release 1.4). The stitch puts a run after the nearest design flop of a chain that holds fewer than three
sets, never at a chain's end.

========  ==================  ==============  ====================================
Chain     Flops (of them      Lockup latches  Sets
          spares)
========  ==================  ==============  ====================================
0         589 (24)            3               14, 16, 17
1         589 (24)            3               12, 13, 15
2         589 (24)            3               18, 19, 20 (the SRAM gap sets)
3         589 (24)            3               9, 10, 11
4         589 (24)            3               3, 4, 5
5         589 (24)            3               0, 1, 2
6         589 (24)            3               6, 7, 8
7         563                 0
8         97 (8)              1               21 (``ring_clk``)
========  ==================  ==============  ====================================

At the top a chain holds the top's own flops and then the same chain of the four partitions: 2,824 or
2,825 flops on chains 0 to 6, 2,721 on chain 7 and 463 on chain 8 (release 1.3: 2,800 or 2,801, 2,793 and
431). ``make scan-shift-part`` and ``make r14-scan-shift-top`` shift through all nine chains at both levels
on the final netlists with no bit wrong, with the kit's models unchanged.

``make chain-report-14`` times every run in mode ``shift`` on sign-off's extractions of the final layout,
one session a corner. Its summary over the 22 sets:

===============================================  ================  ================
Figure (ns)                                      Slow corner       Fast corner
===============================================  ================  ================
Set clock ahead of its predecessor, core sets    0.465 to 0.973    0.167 to 0.379
Set clock ahead of its predecessor, ring set     0.084             0.051
Worst hold into the run's first flop             +0.608            +0.224
Worst hold into the lockup latch                 +0.508            +0.182
Worst hold from the latch into its successor     +18.99            +19.58
===============================================  ================  ================

The successor's hold is the latch's half cycle of the 40 ns shift clock. Setup is met by 18.9 ns or more
everywhere. ``make check-floorplan-14`` checks the structure (each set one contiguous run ending in its
latch, on a chain of its own clock, after a design flop), and both checks are seen failing on planted
faults (``make test-check-floorplan-14``, 31 cases, and ``make test-chain-report-14``, 8 cases).

Not judged: the ring set leads its predecessor by only 0.05 ns at the fast corner; shift through a lockup
latch uses the clock's falling edge, and was timed at a 50 % duty cycle only.
