Clock trees across both levels
==============================

These figures come from the flat design of the layouts built from commit 9b95e62 (``make signoff`` at that
commit, whose steps gave the same tables), with each level's sign-off extraction at its RC corner, maximum
RC at the slow corner and minimum RC at the fast corner, in mode ``func``. ``make clock-report`` gives
the insertion delays and the SRAM clocks, and ``make clock-slew`` the slew at every pin of the trees.
Insertion is taken midway between the early and the late arrival, so the 5% derates cancel.

Insertion delay
---------------

============  =========  ===========================  ===========================
Level         Registers  Slow: min, max, mean (ns)    Fast: min, max, mean (ns)
============  =========  ===========================  ===========================
``u_part0``   4,330      4.552, 4.960, 4.773          1.907, 2.047, 1.988
``u_part1``   4,522      4.563, 4.971, 4.782          1.876, 2.016, 1.956
``u_part2``   4,522      4.586, 4.994, 4.805          1.849, 1.989, 1.929
``u_part3``   4,522      4.572, 4.980, 4.791          1.831, 1.971, 1.911
top           3,677      4.731, 4.847, 4.761          1.907, 1.955, 1.936
============  =========  ===========================  ===========================

``u_part0`` has 192 fewer registers with a clock edge, since the lane stations that face nothing at the
west end sit behind a clock gate whose enable is tied off.

The port budgets assume at most 0.05 ns of ``core_clk`` offset between neighbours and 0.15 ns between the
top and ``u_part0`` (Kernite-SDF timing constraints, section Port budgets):

==========================  ==========  ==========
Means, east less west       Slow        Fast
==========================  ==========  ==========
``u_part1`` less ``u_part0``  +0.009 ns   -0.032 ns
``u_part2`` less ``u_part1``  +0.023 ns   -0.027 ns
``u_part3`` less ``u_part2``  -0.014 ns   -0.018 ns
top less ``u_part3``          -0.029 ns   +0.025 ns
top less ``u_part0``          -0.012 ns   -0.051 ns
==========================  ==========  ==========

The ring clock reaches each partition 0.591 ns (slow) and 0.249 ns (fast) after its east neighbour, inside
the 0 to 2.0 ns that the ring budgets allow. How the ladder and the tree delay came to these offsets is in
the run record "Clock balance with the views at their RC corners".

SRAM clocks
-----------

Every SRAM clock leads its first read register at both corners, in every partition. In ``u_part0`` at the
slow corner:

==========================  ==========  ====================
SRAM in ``u_part0``         Clock       Read registers
==========================  ==========  ====================
Block 0 table               4.570 ns    4.730 to 4.802 ns
Block 0 flood map           4.581 ns    4.732 to 4.794 ns
Block 1 table               4.552 ns    4.755 to 4.960 ns
Block 1 flood map           4.578 ns    4.721 to 4.777 ns
==========================  ==========  ====================

Clock slew
----------

The trees hold 33,187 pins on 5,495 nets, counting every buffer, inverter, clock gate and register or SRAM
clock pin that a clock reaches in the mode. No pin is over its limit in either mode.

======  ======  ======================================================  ==========================
Mode    Corner  Worst slew (Liberty limit 2.507 ns)                     Forwarded clock (0.2 ns)
======  ======  ======================================================  ==========================
func    slow    0.214 ns, ``u_part3/clkbuf_2_0_0_core_clk/A``           0.048 ns
func    fast    0.102 ns, a slot feedthrough buffer of ``u_part3``      0.022 ns
shift   slow    0.214 ns                                                0.048 ns
shift   fast    0.102 ns                                                0.022 ns
======  ======  ======================================================  ==========================

Flat, a forwarded clock port is read at the driver and the loads of its wire, which include the
neighbour's first tree buffer. The ports on ``u_part0``'s west edge drive nothing at the top and are not
counted there.

Earlier readings
----------------

The same scripts ran on the layouts of the previous session with the flow's nominal extraction. They gave
level means within 0.045 ns (slow) and 0.082 ns (fast), and showed the block 0 flood map clock 16 ps after
its first read register, which the SRAM clocks one level up in the partition's tree later cured.
