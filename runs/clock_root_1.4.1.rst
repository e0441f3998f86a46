Clock root and slot chains, release 1.4.1
=========================================

Release 1.4.1 changes two things in the release 1.4 partition flow. The root step after routing chooses the
cells between the ``core_clk`` pin and the tree for an insertion window at both corners, and the strips
beside the slot chain nets open over a length of each net near its receiving pin (Kernite-SDF partition
floorplan, section Release 1.4.1). Each layout below was built by ``make views-part-141`` from commit
f9f9231, with ``PART141_SLOT_OPEN`` set on the command line and ``PART141`` pointing at a folder of its own,
at four threads. Each was extracted by sign-off and compared by ``make clock-insertion-141`` (rise edges,
the slews at ``u_part3``'s pins; the falling edges agree within 0.0006 ns).

Root designs
------------

The root step times 23 designs on sign-off's extractions of the routed layout, with the slow, fast and
typical corners loaded. From ``eco/eco_root.txt`` of the release settings (attempt 4 below, built again
from commit 3826602 in a folder of its own, DEF 1e66cbf2a2c9 as in the working build), in ns from release
1.2's mean arrival, with the root cells' power at the worse of slow and fast and their slew at typical::

  root -              sg13g2_dlygate4sd1_1   slow 2.7305 (-0.0332) fast 1.1107 (+0.0114) power 0.0089 mW, typical root slew 0.110 ns, window margin +0.0046
  root -              sg13g2_dlygate4sd2_1   slow 2.8108 (+0.0471) fast 1.1493 (+0.0500) power 0.0096 mW, typical root slew 0.110 ns, window margin -0.0340
  root -              sg13g2_dlygate4sd3_1   slow 3.1158 (+0.3521) fast 1.2820 (+0.1827) power 0.0116 mW, typical root slew 0.110 ns, window margin -0.3151
  root sg13g2_buf_1   -                      slow 2.6139 (-0.1498) fast 1.0643 (-0.0350) power 0.0068 mW, typical root slew 0.100 ns, window margin -0.0968
  root sg13g2_buf_1   sg13g2_dlygate4sd1_1   slow 2.8231 (+0.0594) fast 1.1491 (+0.0498) power 0.0111 mW, typical root slew 0.110 ns, window margin -0.0338
  root sg13g2_buf_1   sg13g2_dlygate4sd2_1   slow 2.9029 (+0.1392) fast 1.1872 (+0.0879) power 0.0119 mW, typical root slew 0.110 ns, window margin -0.1022
  root sg13g2_buf_1   sg13g2_dlygate4sd3_1   slow 3.2075 (+0.4438) fast 1.3192 (+0.2199) power 0.0139 mW, typical root slew 0.110 ns, window margin -0.4068
  root sg13g2_buf_2   -                      slow 2.5628 (-0.2009) fast 1.0435 (-0.0558) power 0.0080 mW, typical root slew 0.060 ns, window margin -0.1479
  root sg13g2_buf_2   sg13g2_dlygate4sd1_1   slow 2.8309 (+0.0672) fast 1.1533 (+0.0540) power 0.0124 mW, typical root slew 0.110 ns, window margin -0.0380
  root sg13g2_buf_4   -                      slow 2.5598 (-0.2039) fast 1.0430 (-0.0563) power 0.0105 mW, typical root slew 0.040 ns, window margin -0.1509
  root sg13g2_buf_4   sg13g2_dlygate4sd1_1   slow 2.8613 (+0.0976) fast 1.1662 (+0.0669) power 0.0149 mW, typical root slew 0.110 ns, window margin -0.0606
  root sg13g2_buf_8   -                      slow 2.5290 (-0.2347) fast 1.0312 (-0.0681) power 0.0160 mW, typical root slew 0.050 ns, window margin -0.1817
  root sg13g2_buf_8   sg13g2_dlygate4sd1_1   slow 2.8471 (+0.0834) fast 1.1615 (+0.0622) power 0.0204 mW, typical root slew 0.110 ns, window margin -0.0464
  root sg13g2_buf_16  -                      slow 2.5586 (-0.2051) fast 1.0449 (-0.0544) power 0.0270 mW, typical root slew 0.070 ns, window margin -0.1521
  root sg13g2_buf_16  sg13g2_dlygate4sd1_1   slow 2.8850 (+0.1213) fast 1.1786 (+0.0793) power 0.0313 mW, typical root slew 0.110 ns, window margin -0.0843

The other eight pairs, of sg13g2_buf_2 to _16 with the two larger delay cells, lie further out (+0.147 to
+0.505 ns at the slow corner). The window is -0.053 to +0.037 ns (slow) and -0.041 to +0.016 ns (fast),
the root slew limit 0.15 ns and the power budget that of the pair sg13g2_buf_1 with sg13g2_dlygate4sd1_1,
0.0111 mW. Only the delay cell alone lies inside the window. Its power, 0.0089 mW, is below the pair's.
The buffer alone is 0.035 ns early at the fast corner and 0.150 ns at the slow one, and every pair is at
least 0.050 ns late at the fast corner. The layouts of attempts 0 to 3 were built with the first version
of the step (commit f9f9231), which judged the slew by the timer's limit at the root pins and the power
against the tree stage's pair, the same pair there. Each kept the delay cell alone, with the insertion figures of
the table below.

Slot chains
-----------

The chain nets carry less capacitance than in release 1.2 because the strips keep their neighbours a track
away. In the typical extraction the 12 chain nets total 0.6785 pF in release 1.2 and 0.6478 pF in release
1.4, and the long nets of slots 0 and 2 carry 0.0008 to 0.0045 pF of coupling against release 1.2's
0.0055 to 0.0262 pF.

The open lengths (um of wire, both sides, at the end nearer the receiving pin) are given for
``feedthrough_core_clk_fwd_1``, ``_fwd_2``, ``feedthrough_core_clk_slot_fwd_1__1`` and ``_1__2``, the long
nets of slots 0 and 2. Slot 1's nets keep their strips.

=======================================  ==============  =========  ===============================  ===============================  ==============
Attempt                                  Open lengths    Added, pF  Slot 0, 1, 2 at slow (ns)        Slot 0, 1, 2 at fast (ns)        Insertion (ns)
=======================================  ==============  =========  ===============================  ===============================  ==============
0, release 1.4's strips                  none            0          -0.0211, +0.0017, -0.0205        -0.0090, +0.0007, -0.0104        -0.0312, +0.0132
1, 0.01 pF by each net's deficit         20, 36, 7, 38   +0.0053    -0.0197, +0.0054, -0.0178        -0.0083, +0.0026, -0.0088        -0.0300, +0.0135
2, 0.01 pF on the last nets' ends        0, 50, 0, 50    +0.0071    -0.0164, +0.0045, -0.0170        -0.0066, +0.0021, -0.0084        -0.0314, +0.0131
3, release 1.2's coupling per net        74, 131, 25,    +0.0082    -0.0161, +0.0058, -0.0162        -0.0063, +0.0029, -0.0078        -0.0337, +0.0123
                                         139
4, attempt 3 times 1.6                   118, 210, 40,   +0.0282    +0.0022, +0.0066, -0.0058        +0.0029, +0.0033, -0.0021        -0.0317, +0.0130
                                         222
=======================================  ==============  =========  ===============================  ===============================  ==============

Attempts 1 and 2 spend the plan's budget of 0.01 pF, by each net's shortfall of coupling and all at the
receiving ends of the chains' last nets. Attempt 3 sizes each net's opening to release 1.2's coupling at
the first layout's packed density, about 0.1 fF per um. Each gained less than planned, because a neighbour
that comes back takes the place of some of the wire's capacitance to ground, and attempt 3 added 0.0082 pF
where the packed density promised 0.037 pF. The chains of slots 0 and 2 then stayed 0.016 ns early, 0.002
ns beyond the bound. Attempt 4 opens 1.6 times attempt 3's lengths and meets the bound at both corners,
with every chain within 0.0066 ns. It adds 0.028 pF to release 1.4's chain nets, which leaves them 0.0025
pF below release 1.2's total.

Power
-----

The class table of each layout, from sign-off's power check at the window (``--only power``), with the
release 1.3 top:

===========  ======================  ============  ==================  ==========
Attempt      ``sdf_part`` (mW)       Clock trees   Limit, class table  Design
===========  ======================  ============  ==================  ==========
0            11.6755                 2.339         11.6840             52.430
3            11.6639                 2.336         11.6840             52.384
4            11.6803                 2.340         11.6840             52.449
===========  ======================  ============  ==================  ==========

Attempts 1 and 2 were not judged by the class table. The three layouts differ by 0.016 mW, more than their
chain nets explain (0.028 pF is about 0.005 mW), because every net that the router lays out differently
moves with them. Attempt 4 is released. It meets the slot chain bound and the class table, 0.0037 mW
under its limit, while it spends 0.028 pF against the plan's 0.01 pF. The plan's budget stood for the class
table's margin before layout, and the class table of the layout itself decides. The release layout is
attempt 4's settings built in the working build, whose figures are those of the run record "Whole make
signoff, release 1.4.1".
