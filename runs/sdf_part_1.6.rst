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

The column "Gaps kept free" is the first layout of the release RTL. The first run with the blockage, on the
RTL before the abort's order was changed, ended global routing with no overflow. The release RTL's ends
with 9 tracks over on 9 gcell edges at the east gap, where gap set 20 stands, and the detailed router finds
its way with no violation. The gap sets were left at mid-height, since the coverage of every gap row needs
a set in each gap (every row site lies within 285.6 um of a whole set).

Timing, power and the tree's cells
----------------------------------

The first routed layout with the gaps kept free (DEF a168a87010f0) signed off at both levels, but the
partition drew 11.891 mW at the window, 0.158 mW more than release 1.5 and over both targets. Its tree
took the excess:

=====================  =============  =============  ===========
Class, ``sdf_part``    Release 1.5    First layout   Difference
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

Its builder reported "Sign-off wants the ways from a clock to its registers alike, so the tree keeps to
the families of sg13g2_buf_1" (CTS-0934) and "These families add 30 % to the latency of the tree"
(CTS-0946), and built 935 buffers, 33 of them ``buf_16`` (20 in release 1.5). A trial without the
blockage, taken to the tree only, printed no CTS-0934 line and built inverter pairs. The partition's
configuration now names the cells, inverters first (``PART_CTS_CELLS``), and the builder then builds
inverter pairs on the release placement too:

=======================  ==========================  ==========================
``core_clk`` tree        Buffer families (first)     Inverter pairs (release)
=======================  ==========================  ==========================
cells                    935, 33 of them ``buf_16``  1,017, most of them inverters
levels                   15                          16
latency (ns)             2.33 to 2.52                1.50 to 1.63
skew (ps)                190.7                       132.9
wire (um)                126,263                     130,885
clock power (mW)         2.708                       2.221
partition power (mW)     11.891                      11.355
sign-off setup, hold     +0.281, +0.039 ns           +0.280, +0.015 ns
clock slew at typical    120 ps                      71 ps
=======================  ==========================  ==========================

The partition now draws 11.355 mW, under the release target of 11.721 mW and the class table's limit.
The spare sets did not follow: their clock comes from the spare branch, which stands outside the tree's
balance and was built for the buffer tree, so every set's clock now arrives after its chain predecessor's,
by 0.002 to 0.794 ns at the slow corner and 0.128 to 0.324 ns at the fast corner, and ``make chain-report``
fails (release 1.5's sets led by 0.176 to 0.651 ns at the slow corner). Sign-off's hold check in mode shift
passes on every path (+0.073 ns at the fast corner).
Its hold slack at the fast corner fell to +0.015 ns, on ``SRAM_WDATA`` into the flood map's data pins,
which the flow's repair keeps positive but not at its 0.1 ns margin there. Global routing of the release
layout (DEF d4bc7bf9e043) ends with 5 tracks over at the east gap, and the detailed router with no
violation.

Top over the new partition
--------------------------

The first top over the partition with the buffer tree (DEF a639ccebb473) signed off with +1.210 ns setup,
+0.100 ns hold and 5.657 mW in its own cells, its flat neighbour offsets within 0.039 ns. Over the
inverter-pair partition the same top flow left the top's registers 0.659 ns (slow) and 0.310 ns (fast)
after ``u_part3``'s in its own reading after routing, and the flat report failed (top less ``u_part3``
+0.661 ns at the slow corner). The trim had taken every cell ahead of the top's tree down to
``sg13g2_buf_1`` and ``sg13g2_buf_2`` and was still 0.542 ns late after the tree. The chain ahead of the
top's root now holds three cells where it held six, and the top's tree takes the partition's cells,
inverters first (its latency fell from 1.36 to 1.44 ns to 1.12 to 1.19 ns). Before the trim the top's
registers then came 0.025 ns (slow) and 0.037 ns (fast) after ``u_part3``'s.

The release top (DEF 9feae8cb1577) signs off with a setup slack of +1.547 ns and a hold slack of +0.098 ns,
a static IR drop of 0.142 % and 5.698 mW in the top's own cells, and the design draws 51.118 mW. Flat, the
neighbour offsets lie within 0.044 ns at both corners and the top within 0.054 ns of ``u_part0`` (partition
floorplan, section Release 1.6). Flat hold is +0.015 ns at the fast corner, on the partition's
``SRAM_WDATA`` path above, and flat setup +1.042 ns at the slow corner.
