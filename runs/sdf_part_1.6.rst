Partition layout, release 1.6
=============================

Release 1.6 lays the partition out again from the release 1.6 RTL, whose ring ports, ring nodes and SRAM
slots no longer let a register that a reset clears at once feed one that takes it at an edge, and then the
top over it. Every run below is of the working build at 4 threads.

Global route and the gaps
-------------------------

The first layout of the new RTL, with the release 1.5 flow, stopped in global routing (GRT-0116):

::

  Total          1144690        255795           22.35%             3 /  2 / 82
  [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 153% near (806.4, 460.8) um.
  [WARNING GRT-1285] 520 nets must cross the edge of the area from (0.0, 0.0) to (1698.7, 496.8) um, but at
  these settings the router counts 515 tracks across it, so the route can't finish.

The release 1.5 partition had ended with 1 track of overflow at the same place, so the gaps beside the SRAM
stack were already full. After the tree, the centre gap held 60 cells of the ring port (39 in release 1.5)
besides gap set 19, and the ring node's cells had their centroid at y = 288.7 um with the port's at
(926.6, 419.5) um, inside the stack's height. The new RTL adds 14 cells to the ring node (475 against
461, the synchronous clears), and the placer moved more of the port into the gap, where every wire between
the bands passes. A placement blockage over each gap during global placement (``gap_keepout.tcl``), removed
before the spare sets are placed, keeps the design's cells out:

====================================  =========================  =========================
Placed design                         Release 1.5 flow           Gaps kept free
====================================  =========================  =========================
ring port cells in the centre gap     60                         0
ring port centroid (um)               (926.6, 419.5)             (950.2, 260.6)
global route, edges over at the end   82                         9
tightest area                         153 % at (806.4, 460.8)    144 % at (1641.6, 475.2)
detailed route                        not reached                0 violations
====================================  =========================  =========================

The first run with the blockage, on the RTL before the abort's order was changed, ended global routing with
no overflow. The release RTL's run ends with 9 tracks over on 9 gcell edges at the east gap, where gap set
20 stands, and the detailed router finds its way with no violation. The gap sets were left at mid-height,
since the coverage of every gap row needs a set in each gap (every row site lies within 285.6 um of a
whole set).

Timing and power
----------------

Sign-off on the release layout (DEF a168a87010f0) reads a setup slack of +0.281 ns at the slow corner and a
hold slack of +0.039 ns at the fast one, a static IR drop of 0.071 % and 62.42 % of the core in standard
cells and SRAMs after routing. The partition draws 11.891 mW at the window, against 11.733 mW in release
1.5:

=====================  =============  =============  ===========
Class, ``sdf_part``    Release 1.5    Release 1.6    Difference
=====================  =============  =============  ===========
clock tree buffers     2.377          2.512          +0.135
repair buffers         0.330          0.307          -0.023
hold buffers           0.219          0.249          +0.030
port buffers           0.356          0.373          +0.017
logic                  0.419          0.445          +0.026
gated flip-flops       3.229          3.230          +0.001
ungated flip-flops     1.049          1.025          -0.024
other classes          3.754          3.750          -0.004
total                  11.733         11.891         +0.158
=====================  =============  =============  ===========

The tree takes the excess. Its builder made 935 buffers in 15 levels (946 in release 1.5) but 33 of them
``buf_16`` where release 1.5's tree had 20, with 126,263 um of wire against 117,680 um and a skew of
190.7 ps against 155.9 ps. The large buffers stand on gated branches and upper levels all over the
partition, not on one long trunk, so they follow the sink placement that the blockage and the new RTL gave.
No tree setting was tried. The logic's +0.026 mW is the synchronous clears of the new RTL.

A trial of the release RTL without the blockage, taken to the tree only, shows where the excess may come
from. Its builder printed no CTS-0934 line, where the release run's reported
"Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of
sg13g2_buf_1" (CTS-0934, with CTS-0946 "These families add 30 % to the latency of the tree"), and built the
tree of inverter pairs:

=======================  ==========================  ==========================
``core_clk`` tree        Release run (gaps free)     Trial without the blockage
=======================  ==========================  ==========================
cells                    935 buffers, 33 ``buf_16``  1,003, mostly ``inv_4`` and ``inv_8``
latency (ns)             2.33 to 2.52                1.44 to 1.54
skew (ps)                190.7                       104.0
wire (um)                126,263                     124,446
=======================  ==========================  ==========================

The trial does not route (its placement is the one that overflowed), so its power was not measured, and no
cell list was given to the builder in the release flow. A tree of inverter pairs would also move the
partition's insertion delay by about 0.9 ns, which the top's clock ladder would have to follow.
Unchecked: whether the tree's excess comes from the blockage or from the RTL alone was not separated.

The worst clock slew at a register reads 120 ps at the typical corner (limit 150 ps), at a divider
register of block 0, where release 1.5 read 64 ps. It was not traced further.

Top over the new partition
--------------------------

The top was laid out again from its own flow over this partition's views (DEF a639ccebb473). Sign-off reads
a setup slack of +1.210 ns and a hold slack of +0.100 ns, a static IR drop of 0.148 % and 5.657 mW in the
top's own cells (5.926 mW in release 1.5). The routed trim used the gap to the flat report measured on the
release 1.5 layout, and the flat neighbour offsets lie within 0.039 ns at both corners (Kernite-SDF
partition floorplan, section Release 1.6). The worst average current density of the top's grid is 14.8 %
of the limit, on a Metal1 rail (8.4 % in release 1.5), and the partition's 8.0 %.
