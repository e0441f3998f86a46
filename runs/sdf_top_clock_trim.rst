Clock balance with the views at their RC corners
================================================

Until commit 9b95e62 the partition's timing views were written with the flow's nominal extraction. A
comparison with views written from the sign-off command's own extractions of the same layout showed up
to 0.25 ns more clock-to-output at the slow corner (maximum RC) on the lane outputs of the west end,
``lane_out_data[171]`` for one, and 0.10 ns less hold requirement at the fast corner (minimum RC) on
``lane_in_data[149]``. The views, flat timing, the clock reports and the hand-off SPEF now all read the
corner extractions.

What the corner extractions showed
----------------------------------

The top was rebuilt on the new views and read by ``make clock-report``, now also at the RC corners. Our
port budgets assume at most 0.05 ns of ``core_clk`` offset between neighbours, with the top as
``u_part3``'s east neighbour (Kernite-SDF timing constraints, section Port budgets). Two things broke
that:

- The slots through two and three feedthroughs (``u_part1`` and ``u_part0``) came 0.05 to 0.06 ns
  later than the ladder allowed for. The ladder's stages are cells, whose delay scales with the corner,
  while the feedthroughs are mostly wire, which scales with the RC corner as well. At the nominal RC of
  the earlier reading they had matched within 0.024 ns.
- The top's own registers came 0.245 ns after ``u_part3``'s at the slow corner. The tree builder made
  a tree of 1.19 to 1.24 ns on this placement, against 0.92 to 0.96 ns on the placement of commit
  3407dae, and the delay ahead of the tree was fixed.

Fix
---

The ladder stages for ``u_part1`` and ``u_part0`` now end in ``sg13g2_buf_1`` in place of
``sg13g2_buf_4``. A timing session on the routed top with the cells swapped in place gave the size
before any rebuild.

The delay chain ahead of the top's tree is now sized in the flow, once the tree is built
(flow/sdf_top/clock_trim.tcl, in the hook after the tree). It reads the mean arrival at the top's
registers and at ``u_part3``'s, from the clock pin and the partition's own insertion at that pin's
slew, at both corners in one session, and sizes each cell of the chain but the last in turn. The first
trims aimed 0.03 ns early at both corners and missed at the fast corner, then aimed at fixed offsets per
corner and missed at the slow one, because the delay cells alone moved the slow corner 2.3 times as far
as the fast one. With ``sg13g2_buf_1`` to ``sg13g2_buf_4`` among the sizes, and the chain's buffer
sized as well, the steps became fine enough. The targets (0.12 ns early at the slow corner, 0.03 ns at
the fast corner) are the offsets that routing and the RC corners added to the flow's estimate, which
were the same in the two trims that we could compare (0.124 and 0.125 ns, 0.026 ns).

Results
-------

Offsets of the level means from ``make clock-report`` on the routed top, at the RC corners (east
level less west level, ns):

============================  =======  =======  =======  ========  =======  =======  =======  ========
Layout                        u1-u0    u2-u1    u3-u2    top-u3    u1-u0    u2-u1    u3-u2    top-u3
                              slow     slow     slow     slow      fast     fast     fast     fast
============================  =======  =======  =======  ========  =======  =======  =======  ========
fixed ladder and delay        -0.052   -0.059   -0.002   +0.245    -0.049   -0.050   -0.014   +0.148
weaker ladder buffers, trim   +0.008   +0.017   -0.016   +0.024    -0.032   -0.029   -0.019   +0.059
  aimed 0.03 ns early
trim aimed per corner         +0.002   +0.023   -0.016   -0.054    -0.034   -0.027   -0.018   +0.021
trim with buffer sizes,       +0.009   +0.023   -0.014   -0.029    -0.032   -0.027   -0.018   +0.025
  commit 9b95e62
============================  =======  =======  =======  ========  =======  =======  =======  ========

The trim's own log line for the last layout::

  [INFO FLW-0915] Tree delay before the trim: top registers +0.113 ns (slow), +0.122 ns (fast) after u_part3's.
  [INFO FLW-0916] Tree delay after the trim: top registers -0.145 ns (slow), +0.007 ns (fast) after
  u_part3's, cells sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1.

Flat timing on the same layout met setup and hold in both modes at both corners (worst hold +0.054 ns,
inside a partition).

Weaknesses
----------

The targets rest on two builds. A placement that moves the top's tree differently against its
estimate can still land outside 0.05 ns, and ``make clock-report`` would then fail. The trim judges the
fast and the slow corner with their derates taken out by scaling, which is exact only while every
clock cell and net carries the same derate.
