Clock trees across both levels
==============================

These figures come from the flat design of the final layouts (the top's as written at 15:50, copied to
``build/flat/inputs``, and the partition's in ``build/sdf_part/final``), with the same netlists and nominal extractions as the flat timing run, in mode
``func``. ``make clock-report`` gives the insertion delays and the SRAM clocks, and ``make clock-slew`` the
slew at every pin of the trees. Insertion is taken midway between the early and the late arrival, so the
5% derates cancel.

Insertion delay
---------------

============  =========  ===========================  ===========================
Level         Registers  Slow: min, max, mean (ns)    Fast: min, max, mean (ns)
============  =========  ===========================  ===========================
``u_part0``   4,330      4.104, 4.414, 4.193          1.793, 1.918, 1.837
``u_part1``   4,522      4.084, 4.394, 4.173          1.759, 1.884, 1.803
``u_part2``   4,522      4.072, 4.383, 4.162          1.727, 1.852, 1.771
``u_part3``   4,522      4.117, 4.428, 4.206          1.722, 1.847, 1.765
top           3,558      4.123, 4.221, 4.162          1.736, 1.777, 1.755
============  =========  ===========================  ===========================

The means of the five levels lie within 0.045 ns of each other at the slow corner and 0.082 ns at the fast
corner, so the slot ladder balances the partitions as planned. ``u_part0`` counts 192 registers fewer
because the clock gates of its lane stations have their enables tied off with the lane inputs in the west
strip, so those registers never see a clock edge.

The port budgets assume at most 0.05 ns between neighbours and 0.15 ns between the top and ``u_part0``
(Kernite-SDF timing constraints, section What the partition sees). Here the top counts as the east
neighbour of ``u_part3``, since the lanes and credits run between them. Every offset is inside its bound.

=========================  ============  ============
Means, east less west      Slow          Fast
=========================  ============  ============
``u_part1``, ``u_part0``   -0.020 ns     -0.035 ns
``u_part2``, ``u_part1``   -0.011 ns     -0.032 ns
``u_part3``, ``u_part2``   +0.045 ns     -0.006 ns
top, ``u_part3``           -0.044 ns     -0.010 ns
top, ``u_part0``           -0.032 ns     -0.082 ns
=========================  ============  ============

The top database written at 15:38 had its own registers 0.059 ns after those of ``u_part3`` at the slow
corner, and ``make clock-report`` failed on that. The later ones moved the top's tree earlier:

=========================  ============  ============
Top less ``u_part3``       15:38         15:50
=========================  ============  ============
Slow                       +0.059 ns     -0.044 ns
Fast                       +0.029 ns     -0.010 ns
=========================  ============  ============

The ring clock reaches each partition 0.554 ns (slow) and 0.248 ns (fast) after its east neighbour,
against the 2.0 ns that the ring budgets allow. The top's ring registers see it at 0.962 ns and 0.420 ns,
against 0.913 ns and 0.409 ns in ``u_part3``.

SRAM clocks
-----------

The four partitions are alike apart from the offsets above, so ``u_part0`` stands for all of them.

==========================  ==========  ====================  ==========  ====================
SRAM in ``u_part0``         Slow clock  Slow read registers   Fast clock  Fast read registers
==========================  ==========  ====================  ==========  ====================
Block 0 flood map           4.131 ns    4.115 to 4.198 ns     1.804 ns    1.802 to 1.835 ns
Block 1 flood map           4.112 ns    4.141 to 4.204 ns     1.806 ns    1.816 to 1.851 ns
Block 0 table               4.141 ns    4.192 to 4.210 ns     1.807 ns    1.830 to 1.841 ns
Block 1 table               4.104 ns    4.299 to 4.414 ns     1.793 ns    1.881 to 1.918 ns
==========================  ==========  ====================  ==========  ====================

The block 0 flood map clock arrives 16 ps after its first read register at the slow corner and 2 ps at the
fast corner, in every partition, as in the partition alone (Kernite-SDF partition floorplan, section Clock
tree). ``make clock-report`` fails on it, since the rule stands as the floorplan states it, although the
flood map reads keep their setup slack.

Clock slew
----------

The trees hold 33,055 pins on 5,489 nets, counting every buffer, inverter, clock gate and register or SRAM
clock pin that a clock reaches in the mode. No pin is over its limit in either mode.

======  ======  ==================================================  ====================================
Mode    Corner  Worst slew (Liberty limit 2.507 ns)                 Forwarded clock ports (limit 0.2 ns)
======  ======  ==================================================  ====================================
func    slow    0.190 ns, a buffer behind a clock gate of the top   0.046 ns
func    fast    0.083 ns, the same pin                              0.021 ns
shift   slow    0.190 ns                                            0.046 ns
shift   fast    0.083 ns                                            0.021 ns
======  ======  ==================================================  ====================================

Flat, a forwarded clock port is read at the driver and the loads of its wire, which include the neighbour's
first tree buffer. The ports on ``u_part0``'s west edge drive nothing at the top and are not counted there.
The partition alone, with its 20 fF port load, gives 0.044 ns at the slow corner.

Partition utilization
---------------------

``make utilization-part`` reads the final DEF of ``sdf_part`` and counts every cell except fill.

==========================  ================
Figure                      Value
==========================  ================
Cells                       23,209
Cell area                   464,682 um2
SRAM area                   401,183 um2
Core area                   1,442,981 um2
Utilization                 60.01 %
Target                      56 % at least
==========================  ================

The check fails below 56 %, since the core was sized for that figure and a lower one would mean die area
spent on nothing.
