Top clock tree and slot ladder
==============================

These runs took the placed top through the clock tree. Each was judged on the mean clock arrival at the
registers of the top and of each partition, at the slow and the fast corner, with the partitions' own trees
taken from the routed partition.

Tree depth
----------

The first tree was built with the root buffers at most 160 um apart, as in the partition. It came out 13 to
14 levels deep with a latency of 1.79 to 1.83 ns, and with the first delay ahead of it the top's registers
stood 0.70 ns after the partitions at the slow corner::

  core_clk top registers         4.891 ns
  core_clk u_part3 registers     4.190 ns (-0.702), pin 2.085 ns, slew 0.073 ns

The depth did not follow the setting. At 151 um the tree had 9 to 12 levels and 1.10 to 1.14 ns, at 200 um
9 to 10 levels and 1.30 to 1.37 ns, and without a spacing 7 to 9 levels and 0.83 to 0.88 ns, with 707
buffers and 48 ps of skew. We
dropped the setting, which also keeps the top's own tree, and the share of the clock that differs from the
partitions', short.

Hold cells in the south row
---------------------------

With the shallow tree the top's registers came 0.28 to 0.33 ns before the partitions. The block ports, whose
partition budget allows 0.15 ns of clock offset, then missed hold, and the repair put a delay cell on 11 of
them. The south row has no room for such a cell, so each landed in the top region and left the port with a
long wire::

  1    0.622    1.939    1.288    8.355 ^ blk1_amp[5] (in)
  1    0.622    3.874    3.591   11.946 ^ hold6025/X (sg13g2_dlygate4sd1_1)
  ...
  -2.226   slack (VIOLATED)

The nets of the block port buffers are now dont_touch before the repair, and their hold is left to the clock
balance. We then lengthened the delay ahead of the top's tree until the top sat among the partitions.

==============================================  ===========  ===========  ===========  ===========
Run                                             Top, slow    Spread of    Setup WNS    Hold WNS
                                                vs parts     partitions   (slow)       (fast)
==============================================  ===========  ===========  ===========  ===========
160 um spacing, short delay                     +0.72 ns     0.05 ns      +1.196 ns    +0.085 ns
no spacing, short delay                         -0.29 ns     0.06 ns      -2.226 ns    +0.101 ns
no spacing, delay of four cells                 +0.02 ns     0.05 ns      +1.193 ns    +0.100 ns
==============================================  ===========  ===========  ===========  ===========

The first column is the top's mean arrival less the mean of the partitions' means.

Stage cells
-----------

A ladder stage must match one partition feedthrough, 0.58 ns at the slow corner and 0.26 ns at the fast
corner as the top times it. We compared stages in place, on the placed top with the tree built:

==================================================  ===============  ===============
Stage                                               Slow             Fast
==================================================  ===============  ===============
``dlygate4sd3_1``, ``buf_4``                        0.75 to 0.77 ns  0.32 to 0.33 ns
``dlygate4sd2_1``, ``dlygate4sd1_1``, ``buf_4``     0.65 to 0.67 ns  0.27 to 0.28 ns
``dlygate4sd1_1`` twice, ``buf_4``                  0.56 to 0.59 ns  0.23 to 0.24 ns
``dlygate4sd1_1`` twice, ``buf_2``                  0.56 to 0.61 ns  0.23 to 0.25 ns
``dlygate4sd1_1`` twice, ``buf_8``                  0.55 to 0.57 ns  0.23 ns
five ``buf_1``, ``buf_4``                           0.63 to 0.68 ns  0.27 to 0.29 ns
==================================================  ===============  ===============

No stage matches at both corners, because every cell is 0.41 to 0.43 times as slow at the fast corner and
the feedthrough, with its long wire, 0.45 times. Two ``dlygate4sd1_1`` and a ``buf_4`` match at the slow
corner with a sharp edge at the pins, and cost about 25 ps a stage at the fast corner. A ``buf_8`` at the
taps made the stages shorter still and moved ``u_part0`` further from ``u_part3``.

Not checked
-----------

The partitions' figures add the partition's mean insertion to the arrival at its pin. They are not sign-off's
clock check, which counts the top's own registers only. The flow's extraction uses nominal rules at both
corners.
