Clock balance of the gated partition
====================================

The first top built on the gated partition of release 1.1 failed ``make clock-report`` at the slow corner:
``u_part2``'s registers came 0.116 ns after ``u_part1``'s, against the 0.05 ns that the port budgets allow
between neighbours (Kernite-SDF timing constraints, section Port budgets). Every other neighbour offset and
both corners of the flat timing were inside their limits.

::

  u_part1  less u_part0  core_clk   0.025 ns
  u_part2  less u_part1  core_clk   0.116 ns
  FAIL: core_clk offset of 0.116 ns between u_part2 and u_part1, over 0.05 ns
  u_part3  less u_part2  core_clk  -0.007 ns
  top      less u_part3  core_clk  -0.018 ns

Cause
-----

Each partition's mean register arrival is its clock pin's arrival plus the partition's own insertion at
that pin's slew, from the partition's clock table. Read that way on the top's clock-tree database and on
its routed database, the slow corner's offset between ``u_part2`` and ``u_part1`` grew from 0.065 ns at the
flow's estimate to 0.123 ns with the routed extraction, while the fast corner stayed at 0.007 ns. The
ladder stage that feeds ``u_part2``'s slot (``TOP_CLOCK_SLOT_STAGE_2``) was sized against release 1.0's
partition, whose feedthrough chains the new layout has changed. The delay cells of the ladder move 2.3 times
as far from the fast to the slow corner as the feedthrough chains do, so the stage was too slow at the slow
corner alone.

Fix
---

We swapped cells of the ladder in place on the routed top, read with its corner extractions, one corner per
session, and read the offsets again (east level less west level, ns):

===============================================  =======  =======  =======  =======  =======  =======
Ladder                                           u1-u0    u2-u1    u3-u2    u1-u0    u2-u1    u3-u2
                                                 slow     slow     slow     fast     fast     fast
===============================================  =======  =======  =======  =======  =======  =======
release 1.0 stages                               +0.026   +0.123   -0.007   -0.016   +0.007   -0.042
stage 2 ends in ``sg13g2_buf_4``                 +0.026   +0.050   -0.001   -0.016   -0.013   -0.040
stage 2 ends in ``sg13g2_buf_8``                 +0.026   +0.033   +0.000   -0.016   -0.017   -0.039
stage 2 with one delay cell less                 +0.026   +0.016   -0.007   -0.016   -0.032   -0.042
same, and stage 3 ends in ``sg13g2_buf_2``       +0.026   +0.016   +0.038   -0.016   -0.032   -0.029
===============================================  =======  =======  =======  =======  =======  =======

The last row keeps every offset within 0.04 ns at both corners on that layout. The flow built that ladder,
but the rebuilt top moved again: ``make clock-report`` read +0.063 ns and -0.068 ns at the slow corner
(``u_part1`` and ``u_part2`` against their west neighbours) and -0.058 ns at the fast corner. Read on the
new layout's clock-tree database, the estimate alone already showed -0.097 ns for ``u_part2``, so the
ladder's own placement and wires move the slots by several hundredths of a nanosecond from build to build,
and routing adds 0.02 to 0.08 ns more at the slow corner, differently each time. No fixed ladder can hold
0.05 ns across builds.

Second fix
----------

The flow now sizes the ladder and the tree delay a second time on the routed top
(``flow/sdf_top/post_detail_route.tcl``, the hook after detailed routing). It extracts the routed wires
with the router's extraction, reads the mean register arrival of each level at both corners as the trim
after the clock tree does (the clock pin's arrival and the partition's insertion at that pin's slew), and
sizes each of the nine slot cells and all tree delay cells but the last in turn among the trim cells, to
the least worst offset between neighbours. The cells that changed are legalised, the nets whose pins moved
are routed again, and the offsets are read once more. The shared arrival procedures moved to
``flow/sdf_top/clock_balance.tcl``, which the trim after the clock tree uses as well.

The flow's log of that stage::

  [INFO FLW-0918] Level offsets after routing, each against its west neighbour (ns): slow u_part1 +0.060,
  u_part2 -0.073, u_part3 +0.032, top -0.019; fast u_part1 +0.002, u_part2 -0.052, u_part3 -0.025, top +0.030.
  [INFO FLW-0920] Routing 19 nets again after the clock trim: ...
  [INFO FLW-0921] Level offsets after routing again, each against its west neighbour (ns): slow u_part1
  -0.001, u_part2 +0.014, u_part3 +0.031, top -0.019; fast u_part1 -0.019, u_part2 -0.010, u_part3 -0.026,
  top +0.030.
