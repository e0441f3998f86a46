Top scan chains
===============

These runs added the top's own flip-flops to the scan chains. The flow now swaps every top flip-flop for
its scan twin after the floorplan and stitches chains 0 to 8 through them after global placement, from
``scan_in[k]`` to ``scan_in[k]`` of ``u_part3``. Each run went from synthesis to the merged GDS.

Cells in the west strip
-----------------------

The first run placed and passed its checks, but the placed top missed setup by 28 ns::

  slow corner: wns -28.429 ns, tns -670.703 ns
       5    1.35    4.07    2.83    4.49 v rebuffer5141/Y (sg13g2_inv_1)

With the scan flip-flops the movable cells fill 59% of the top region's rows (327,107 um2), against a target
density of 0.62. Global placement spread 82 cells, 44 of them flip-flops of ``u_lane1``, into the rows of the
west strip, 6.8 mm from the rest of their nets, and repair added buffers behind them until 264 cells stood
there. The placement checks knew only the south row and the channels. A target density of 0.68 keeps every
cell in the top region, and the checks now fail any cell in the west strip other than a tie cell of
``u_part0``. On the old placement that check gave::

  FAIL: load_slew7088 stands in the west strip but is no tie cell of u_part0
  264 placement checks failed

The scan ports are now also checked for unconstrained endpoints, since the chains give them a driver and
loads at placement.

Hold at the scan inputs
-----------------------

The flow leaves ``scan_en`` free after the clock tree, but the constraints of mode ``func`` hold ``scan_in``
low and give it no input delay, so the path from each scan input to the first flip-flop of its chain was never
repaired. A report of the routed top in mode ``shift`` found two of them::

  core_clk  scan_in[2]  u_lane2.g_entry[6].word[43]$_DFF_P_/SCD  -0.009
  core_clk  scan_in[1]  u_lane2.g_entry[1].word[47]$_DFF_P_/SCD  -0.008

The first flip-flops stand near the ports, far out on the clock tree (1.906 ns against a mean of 1.713 ns at
the fast corner). After the tree the flow now also frees ``scan_in`` and gives it the hold budget of mode
``shift``, and each stage report ends with the hold of mode ``shift`` at the fast corner. The routed top then
read +0.104 ns there.

Names of the clock ladder
-------------------------

Sign-off's structure and crossings checks could not read the final netlist::

  ERROR: Failed to detect width for identifier \clock_ladder_7!

The clock ladder gave each of its 15 cells and the net that the cell drives the same name, which Verilog does
not allow. The nets are now named ``clock_ladder_net_N`` and so on, and the simulator's 66 warnings about
them are gone too.

Partition clock table
---------------------

The partition was rebuilt during these runs, and its own clock insertion rose from 2.09 to 2.44 ns at the
slow corner. Built with ``-o`` on the partition's abstract, the top keeps its old table of that insertion,
and one run reported the top's registers 0.38 ns after the partitions. The table only feeds the stage
reports. With the table made again from the new partition, the same layout reads the top within 0.03 ns of
every partition at the slow corner and within 0.07 ns at the fast one. Delete
``build/sdf_top/partition_clock.txt`` after the partition changes.

Results
-------

The earlier layout had no scan at the top, the RTL before the last feeder changes and the earlier partition.
The new layout has 3,752 scan flip-flops, 10,810 cells from synthesis and the rebuilt partition. Setup is read
at the slow corner, hold at the fast corner.

==================================  ==================  ==================
Figure                              Without top scan    With top scan
==================================  ==================  ==================
Placement density target            0.62                0.68
Top region utilization, placed      46.3%               59.1%
Setup WNS, routed                   +1.534 ns           +0.766 ns
Hold WNS, routed, mode ``func``     +0.102 ns           +0.106 ns
Hold WNS, routed, mode ``shift``    not read            +0.104 ns
Cell area, routed                   276,195 um2         346,088 um2
Global route overflow               0                   0
Router markers                      3                   2
==================================  ==================  ==================

The worst setup path now runs from ``u_merge.head_data[3][0]`` to ``u_feeder.check_data[40]``. An earlier run
of the same flow on the netlist before the last feeder changes ended at +1.805 ns, so most of the loss comes
from the RTL rather than from scan. Both router markers are spacings at a partition pin on Metal3, the kind that the run record Top routing
describes.

======================================  ==========================================================
Check                                   Result
======================================  ==========================================================
``make scan-shift-top``                 PASS, 9 chains of 2,712 to 2,720 and 431 flip-flops
``make reset-x-top``                    PASS
Sign-off structure and crossings        PASS
Sign-off placement, antenna, grid,      PASS, routing 0 violations
macros and routing
======================================  ==========================================================

Sign-off's timing, electrical, equivalence, DRC, LVS and IR checks did not run on this layout, and neither
did the flat timing of both levels.
