Partition global route: overflow in the gaps beside the SRAM stack
==================================================================

With the floorplan's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), the
first global route of ``sdf_part`` ended with overflow, nearly all on the vertical layers in the three gaps
beside the SRAM stack.

::

  Metal2           93512         33643           35.98%             0 / 14 / 4324
  Metal4          269425         43333           16.08%             0 /  4 / 1393
  Total           886409        251600           28.38%            10 / 18 / 5824

The SRAMs block Metal1 to Metal4, with no vertical track free over their full height on Metal2 or
Metal4, so every wire between band A and band B passes a gap. We counted 440 nets across the middle of the
stack against 500 vertical tracks on Metal2 and Metal4 in the gaps. The largest groups are the ring node's
SRAM write data (102 nets), the timestamps of the block pipelines (68) and the ring read data of the tables
(39). The gaps themselves hold few cells (347 in the centre gap, 22 and 21 in the edge gaps), so the
reserve kept for pin access there only hid tracks that the wires need.

The global router now takes its capacity by region (``PRE_GLOBAL_ROUTE_TCL``): no reserve on Metal2 and
Metal4 in the gaps, 40 % on Metal2 in the bands and 20 % on Metal3 everywhere. The first try kept the bands'
reserve up to the stack's edges and left 40 tracks of overflow in the rows just below the centre gap, where
the wires fan out. Six rows of clearance at each mouth took that away.

==========================================  ===========  ================  ==========  ==========
Global route                                Overflow     Worst edge (H/V)  Setup WNS   Hold WNS
==========================================  ===========  ================  ==========  ==========
Floorplan adjustments                       5,824        10 / 18           +0.191 ns   +0.099 ns
By region, bands up to the stack            40           4 / 5             not timed   not timed
By region, six rows at each mouth           3            1 / 1             +0.138 ns   +0.078 ns
==========================================  ===========  ================  ==========  ==========

The detailed router then finished with no violation after 6 passes, in 46 s. The second row comes from a
global route alone, without repair. Timing is at the slow (setup) and fast (hold) corners on estimated
wires.

The crossing count is set by the RTL and the floorplan. Assembling the 64-bit SRAM write word, and
selecting 16 bits of each read word, beside each SRAM would cut it by about 150 nets.
