Integration notes
=================

Kernite-SDF is delivered as one hard macro, ``sdf_top``, which holds its four partitions. This page tells the
chip integrator what the macro expects around it. Ports, registers and timing rules are in the interface page
(Kernite-SDF interface), and the constraints behind the figures below are in the timing page (Kernite-SDF
constraints and port budgets).

Placement and pins
------------------

The macro is a long rectangle with the block ports on its south edge and every other pin on its east edge. The
ADC and TDC macros belong along the south edge, each block's 81 pins under its own column, and the link
serializer beside the east edge. The west edge carries no pins. Signals use Metal2 to TopMetal1 and the
supplies are TopMetal2 straps, fed at both the west and the east die edge.

Clocks and resets
-----------------

``core_clk`` (8.51 ns) and ``ring_clk`` (40 ns) are independent and may come from unrelated sources. Each enters
once on the east edge, and the macro balances ``core_clk`` across its partitions internally, so the integrator
sees one clock pin with one insertion delay. Both resets are asynchronous and active low, and each must be held
low for at least 4 ring cycles (160 ns) with both clocks running. They can be asserted in any order.

Bring-up
--------

A typical start sends both resets, waits 4 ring cycles after their release, and loads each partition over
the ring:

1. Write the baselines of each block (``BASE0_A`` to ``BASE1_D``).
2. Write ``SRAM_ADDR`` with the block, the SRAM and word 0, then for each of the 512 flood map words write
   ``SRAM_WDATA`` 0x10 to 0x13 and ``SRAM_CMD`` = 1. The word address increments by itself.
3. Load the 64 table words the same way with ``SRAM_ADDR`` [9] set.
4. Read ``STATUS`` of each node and check that ``LOST`` is clear. If it is set, a core reset cut an access,
   and the load must be repeated.
5. Set the epoch shift in the top's ``EPOCH`` register to suit the timestamp rate.

The maps survive a core reset, so a core reset needs no reload. A ring reset leaves the core registers alone.

Scan
----

Nine chains run from ``scan_in`` to ``scan_out``. Chains 0 to 7 hold ``core_clk`` registers and chain 8
``ring_clk`` registers. Shift with ``test_mode`` and ``scan_en`` high and both clocks at 25 MHz. ``test_mode``
opens every clock gate and bypasses the reset synchronizers.

Views
-----

``make views`` writes the hand-off views of both levels under build/: GDS, LEF, Liberty for the slow, typical
and fast corners, the netlist, SPEF and the SDC of each mode. Figures that rest on an SRAM model with typical
timing only are marked as estimates where they are quoted.
