Top-level floorplan
===================

The top level ``sdf_top`` is a long, low die. From west to east it holds a 20 um strip, the four
partitions ``u_part0`` to ``u_part3`` with a channel of just under 20 um after each, and the top region
with the top's own logic at the east end. The partitions are placed unmirrored (R0) and reach the
north die edge, so nothing can run above them. Below them runs a single row of buffers, one for each
block port. Signals of the top use Metal2 to TopMetal1, and TopMetal2 carries power only.

Every size below is computed by the flow from the partition's abstract (``sdf_part.lef``) and the
width of the top region, which is the one number that we set by hand. The script that does it is
``flow/sdf_top/outline.tcl``, and the placement and power hooks read their positions from it. Figures of
the layout come from the release 1.1 layouts (commit ebfe69a), unless a paragraph names another run.

Outline
-------

The partition is 1,698.72 x 827.82 um. Rows start on whole row heights (3.78 um) from the die origin,
because that is where the floorplan puts them. The outline script places the partition columns on a
multiple of 0.42 um and the partitions' lower edge on a multiple of 0.48 um, the platform's pitches for
vertical and horizontal tracks. The partition keeps its pins on 0.48 um in x and 0.42 um in y, and
the top lays its final tracks the same way before global routing (section Routing). As a result
``u_part1`` and ``u_part3`` stand 0.24 um off the 0.48 um grid, and every east and west pin lies 0.18 um
off the top's horizontal tracks. The router copes with both, and the routed top has no violation at a
partition pin in sign-off's routing check.

=============================  ==============  ==================================================
Item                           Size (um)       Derivation
=============================  ==============  ==================================================
West strip                     20.16           42 sites of 0.48 um
Partition column               1,718.64        1,698.72 + 20, rounded down to 0.42 um
Channel between partitions     19.92           column minus partition width, at most 20
Last channel                   19.92           top region starts on a site, at most 20 after
                                               ``u_part3``
Top region                     629.28          see below, 1,311 sites
Die width                      7,524.00        20.16 + 3 x 1,718.64 + 1,698.72 + 19.92 + 629.28
South band                     8.16            see below
Die height                     835.98          8.16 + 827.82
=============================  ==============  ==================================================

The south band holds one row. Its lower rail lies on y = 3.78, one row above the die edge, since a
row on the die edge would put half of its rail outside the die. Its upper rail reaches y = 7.78, and
the partitions start on the next multiple of 0.48 um that keeps Metal1 spacing (0.18 um) to it,
which is y = 8.16. The 3.78 um under the row carry only the block port pins and their wires. For the same
reason the core ends a row below the north edge, where the rails and their vias up to TopMetal1
would otherwise leave the die.

=============  =============  =========  ==================  ===========
Instance       x (um)         y (um)     Block ports         Orientation
=============  =============  =========  ==================  ===========
``u_part0``    20.16          8.16       ``blk0``, ``blk1``  R0
``u_part1``    1,738.80       8.16       ``blk2``, ``blk3``  R0
``u_part2``    3,457.44       8.16       ``blk4``, ``blk5``  R0
``u_part3``    5,176.08       8.16       ``blk6``, ``blk7``  R0
=============  =============  =========  ==================  ===========

The partitions reach above the last whole row of the core. For that reason they are placed in the
database directly, because the macro placement command only accepts positions inside the core.

Top region size
---------------

The region was first sized from the first synthesis of the top. Synthesis gives the top 10,815 cells of
its own with 251,700 um2 of cell area, of which 3,752 are flip-flops. Scan replaces every flip-flop with its
scan twin, which is 14.5 um2 larger, so the area grows by 54,500 um2 to 306,200 um2. The clock tree, hold
buffers and repairs add about 10%, so the routed region holds about 336,800 um2 of cells. We aim at no more
than 65% utilization of the rows after routing, which asks for 518,200 um2. With the partition's 217 core
rows the region has 218 rows (824.04 um), so it must be 628.8 um wide, which we round up to 1,311 sites
(629.28 um). In release 1.0 the partition had 226 core rows, the region 227 rows and 624 um (1,300 sites),
and the routed top read 62.9%. The die is 7,524.00 x 835.98 um (6,289,914 um2, against 6,541,286 um2 in
release 1.0).

Rows
----

Rows exist only where cells are wanted. Note that the channels between the partitions have none, so
the abutment wires cross them with no cell in the way.

==================  =======  ================  ==================================================
Rows                Count    Sites per row     Contents
==================  =======  ================  ==================================================
South row           1        15,675            648 block port buffers, fixed, their 648 antenna
                                               diodes, and the top region's lowest row
West strip          218      42                tie cells of ``u_part0``'s west inputs
Top region          218      1,311             the top's logic
==================  =======  ================  ==================================================

The west strip also carries the turnaround wires of ``u_part0`` (``ring_fwd_*`` to ``ring_ret_in_*``
and ``scan_fwd_out`` to ``scan_ret_in``). ``u_part0``'s lane inputs (195 pins) each get a tie cell
in the strip, next to the pin. A tie cell drives at most 0.3 pF. In release 1.0, with the partition's
views taken from its maximum-RC extraction, one lane input (``lane_in_data[149]``, 0.298 pF) and its wire
passed that, so the placement repair put a buffer behind that tie cell in the strip. The floorplan checks
accept a buffer there only when a tie cell drives it and it drives ``u_part0`` alone. In the release 1.1
layouts the strip holds the 195 tie cells and nothing else.

Every net that joins partition pins and nothing else is marked dont_touch before the first timing
repair. These are the abutment nets between neighbours and the turnarounds, 707 nets in all. Without
the mark, the floorplan's repair put inverter pairs and buffers on the ring forward nets and on some
lane bits, and with no row in a channel the legalizer moved them into the south row.

Placement
---------

The top's cells go to the top region, where the placer targets a density of 0.68. With the scan
flip-flops the movable cells fill 59% of the region's rows at global placement, and at a target of 0.62
the placer spread 82 of them into the west strip, 6.8 mm from their nets. The lane buffers
of lanes 0 to 2 come to rest against the east edge of ``u_part3``, the merge follows, and the feeder
and the ring master sit against the east edge next to the singles and ring pins. Lane 3, which is
``u_part3``'s own lane, takes the north-east corner beside the feeder, since its input and output nets
pull it there equally. We tried inclusive regions for the lane buffers, but they cost the other cells
too much room and pushed some of them under the partitions, so the placement is left to wire length.

Every input and output port gets a buffer (``sg13g2_buf_1``), 740 in all, which are marked
dont_touch so that the placer's buffer removal and the repairs keep them. This includes
``test_mode``, ``scan_en`` and ``scan_in``, which the constraints hold constant in mode ``func``,
since ``scan_in`` switches in mode ``shift``. The two clock inputs get their roots from the clock
tree stage instead. The block port buffers are placed by the flow itself before global placement,
each directly under its pin (within one site), and fixed. The rest of the south row under the
partitions and channels is an exclusive region, so no other cell can go there. The four
``core_clk`` slots into ``u_part3`` are plain nets until the clock tree stage balances them.

Block port buffers
------------------

Sign-off's electrical check asks for a buffer or a pad at every port that switches. Without the
south row, each of the 648 block ports would meet nothing but a partition pin, and the top has no
other row near the south edge. The band below the partitions also gives the router its room. With the
partitions on the die edge, every block port pin lay on its partition pin, inside the partition's
obstruction, and the router found no access point for 162 of them. So the south row is the one
top-level row outside the strip and the top region, and it holds these buffers and their antenna diodes
alone.

Spare cells
-----------

The top's spare sets are those of the partition (Kernite-SDF specification, section Spare cells), 1,025.1
um2 and 60 cells each, placed by the same script after global placement (Kernite-SDF partition floorplan,
section Spare cells). They go to the top region alone. The south row is the block port buffers' exclusive
region, and the west strip holds the tie cells of ``u_part0``, so neither takes a spare, and the 300 um are
judged over the top region's 218 rows.

Two places in the region are kept free. The clock ladder is built after the tree, 25 um east of
``u_part3``'s clock pins at about y = 650 um, and its 16 cells (10 ladder and 6 tree delay cells, with the
root buffer at the port 17 in the class table; 13 since release 1.6, with 3 tree delay cells) need some
60 um of row there. So no spare
goes within 85 um east of those pins (65 um into the region) and 20 um above or below them. Every set also
keeps 20 um inside the region's edges, where the receiving buffers stand beside ``u_part3``'s pins and the
port buffers beside the east ports.

The region is 629.28 x 824.04 um. Its rows are fuller than the partition's bands at global placement
(the placer puts cells of 0.61 times their area on them), so a set spreads up to about 54 um, and we allow
55 um (``SPARE_SPREAD``). The smallest grid whose corner lies within 300 um after that allowance is 3 x 3,
with its corner 242.2 um from a set's centre, so the top holds 9 sets. The centres lie at x = 6,999.6,
7,209.4 and 7,419.1 um and y = 144.9, 419.6 and 694.3 um. The grid rule is cautious here. With the middle
set moved onto the south-east one the coverage still read 281.4 um, but a 2 x 4 grid misses the
target at its corners.

The top's spare flip-flops join chains 0 to 7 on the return path with the other top flip-flops, in their
stripes, and no chain starts or ends on one. In mode ``func`` the placement checks accept the scan paths
that the cleared spare flip-flops leave untimed, and mode ``shift`` runs the same check with no exception.
The floorplan check (``make check-floorplan-top``) fails unless it counts exactly 9 complete sets, with the same rules
for a complete set as the partition's, and on a site of the region farther than 300 um from the farthest
cell of its nearest set. It prints the spares' share beside the region's utilization, and the placement
checks write ``build/sdf_top/place/spares.rpt``.

=================================================  ============  =================
Figure of the placed top region                    Release 1.1   Release 1.2
=================================================  ============  =================
Cells                                              11,782        11,709
Cell area                                          311,968 um2   315,853 um2
Utilization, of it the spares                      59.9 %        60.6 %, 1.77 %
Coverage, worst site                                             279.6 um
=================================================  ============  =================

The region stays inside the floorplan check's window of 58.8 to 64.6 %. The release 1.2 column is that of
the placed top with spares and the gated RTL that ``make signoff`` builds. It holds fewer cells than the
first placement with spares (12,157, run record "Spare cells"), because the top's slow registers are now
gated.

Pins
----

Each block port sits on the south die edge under the partition pin that it feeds, on the same layer
(Metal2 and Metal4 alternate, as in the partition). Its buffer in the south row lies between the two.
The pin placer snaps every port to the platform's vertical tracks, 0.42 um apart, which the top still
has at that step. The partition pins lie on 0.48 um, so a port lands up to 0.18 um beside its partition
pin, and the router joins the two with a short jog. For the same reason the ports step 9.66 um, and
9.24 um every seventh bit, where the partition pins step 9.60 um.

=========  ==============  ======================  ====
Port       Partition pin   x range (um)            Bits
=========  ==============  ======================  ====
``blk0``   ``u_part0``     63.42 to 831.18         81
``blk1``   ``u_part0``     907.62 to 1,675.80      81
``blk2``   ``u_part1``     1,782.06 to 2,549.82    81
``blk3``   ``u_part1``     2,626.26 to 3,394.44    81
``blk4``   ``u_part2``     3,500.70 to 4,268.46    81
``blk5``   ``u_part2``     4,344.90 to 5,113.08    81
``blk6``   ``u_part3``     5,219.34 to 5,987.10    81
``blk7``   ``u_part3``     6,063.54 to 6,831.72    81
=========  ==============  ======================  ====

Each port carries ``valid``, ``amp[47:0]`` and ``time[31:0]``, in that order from west to east. All
other ports (94 bits) sit on the east edge on Metal3, 3.84 um apart and centred on the die height. From
north to south they are ``ring_in_data`` (y = 596.64), ``ring_in_frame``, ``ring_out_data``,
``ring_out_frame``, ``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``test_mode``, ``scan_en``,
``scan_in[0..8]``, ``scan_out[0..8]``, ``core_clk`` (y = 492.96), ``singles_ready``, ``singles_valid`` and
``singles_data[0..63]`` (down to y = 239.52). The singles port thus faces the
link serializer off the east edge, with ``core_clk`` at its north end.

Scan
----

The top's own flip-flops join the nine chains behind the partitions, on the return path. Right after the
floorplan, before the power grid, the partition's swap script replaces each of the top's 3,752 flip-flops
with its scan twin under the same name (``sg13g2_sdfrbpq_1`` or ``_2``). After global placement they are
stitched by location. Chain k goes from the port buffer of ``scan_in[k]`` straight into ``scan_in[k]`` of
``u_part3``, west through all four partitions and back, and leaves ``u_part3`` at ``scan_ret_out[k]``. From
there it passes the top's flip-flops and ends on the port buffer of ``scan_out[k]``. We first put the top's
flip-flops at the head of the chains, and sign-off's equivalence checks then found ``u_part3``'s scan inputs
wired apart from the RTL. On the return path every partition pin keeps its RTL connection.

Chains 0 to 7 take the 3,677 ``core_clk`` flip-flops, cut into eight horizontal stripes whose counts differ
by one at most, with the highest stripe on chain 0. Chain 8 takes the 75 ``ring_clk`` flip-flops. Inside a
chain the order runs from west to east in columns 40 um wide and snakes up and down, so a chain picks up
its first flip-flop near ``u_part3`` and ends near the scan ports. Sign-off's crossings check fails a chain
that ends on the first stage of a synchronizer. Such a flip-flop gives up the last place to its nearest
neighbour in the chain.

=======================  ==========  ===============  ===============
Chains                   Clock       Top flip-flops   Whole chain
=======================  ==========  ===============  ===============
0, 2, 5                  core_clk    459              2,719
1, 3, 4, 6               core_clk    460              2,720
7                        core_clk    460              2,712
8                        ring_clk    75               431
=======================  ==========  ===============  ===============

A whole chain holds the top's flip-flops and the same chain of all four partitions, here 565 flip-flops on
chains 0 to 6, 563 on chain 7 and 89 on chain 8. The flow reports each chain's length in the global
placement log, and the scan shift simulation of the final netlists checks exactly these lengths.

``scan_en`` reaches the scan enables and ``u_part3``'s ``scan_en`` pin through a buffer tree that placement
repair builds behind the port buffer under the fanout limit of 8, and it also reaches the test pins of the
top's 68 clock gates (spare clock gates aside). ``test_mode`` reaches the reset synchronizers and ``u_part3`` the same way.

From the clock tree on, the flow leaves ``scan_en`` free, as in the partition, so the shift paths get their
hold repair together with the functional ones. Because the constraints of mode ``func`` hold ``scan_in`` low
with no input delay, the flow also frees the scan inputs and gives them the hold budget of mode ``shift``.
Without that, while the top's flip-flops stood at the head of the chains, the paths from ``scan_in[1]`` and
``scan_in[2]`` into their first flip-flops missed hold by 9 ps at the fast corner in mode ``shift``. Each
stage report of the top ends with the hold of mode ``shift`` at the fast corner.

==============================================  ==========================================
Figure of the routed top                        Value
==============================================  ==========================================
``scan_en`` tree                                655 cells, 3,808 loads, fanout 8 at most
Worst slew at a scan enable, slow corner        1.03 ns
``test_mode`` tree                              1 cell, 6 loads
Hold WNS in mode ``shift``, fast corner         +0.073 ns (sign-off +0.097 ns)
==============================================  ==========================================

Power grid
----------

The grid has three levels. Metal1 rails follow the rows. TopMetal1 straps drop from the TopMetal2
straps to the rails. TopMetal2 straps run across the whole die from west to east and are joined to
the partitions' TopMetal1 supply pins wherever they cross them.

==================  =========================================================================
Layer               Shapes
==================  =========================================================================
TopMetal2           21 VDD and VSS pairs, 12 um wide, 7.5 um apart, pitch 39 um, from y = 16.02
                    to 827.52 um, from the west to the east die edge
TopMetal1           2.2 um straps, VDD and VSS 8.2 um apart, at a pitch of 81.84 um (the
                    partition column divided by 21), so one pair falls in the strip and one in
                    each channel, and seven pairs cover the top region
TopMetal1, short    the same straps between the partitions' own straps, from the lowest
                    TopMetal2 pair down to the south row
Metal1              rails of every row
==================  =========================================================================

The kit asks for 5 um between TopMetal2 lines where one of them is wider than 5 um and they run side
by side for more than 50 um (TM2.bR). Our straps are 12 um wide and run the full die length, so we keep
7.5 um between them. The placement checks measure every pair of TopMetal2 shapes. The same rule applies to
the chip's own wide TopMetal2 lines just outside the die. In release 1.0 the straps stood 8 um apart at a
pitch of 40 um, and on the lower die of this release those 21 pairs would span 832 um of 835.98 um, which
leaves less than 4 um for both edges together. The grid builder asks for a pitch of at least twice the width
plus the spacing, so we take 7.5 um and 39 um. The pairs then span 811.5 um and keep 7.5 um between
neighbouring pairs as well. The grid counts their offset from the core's lower edge (3.78 um), so they run
from 16.02 to 827.52 um, 16.0 um inside the south edge and 8.5 um inside the north edge.

The die is fed at both ends of every TopMetal2 strap. The supply pins are therefore only 10 um long
pieces at the strap ends on the west and east die edges (42 per net), and not the whole straps, so an
IR analysis sees the real feed points.

Each partition's TopMetal1 straps (2.2 um, pitch 75.6 um) take a via array from every TopMetal2 strap
that crosses them. While the grid is built, a TopMetal1 blockage over each partition keeps the top's
own TopMetal1 straps off the partition above y = 45.74 um, 1.78 um below the upper edge of the lowest
TopMetal2 pair at 47.52 um. Below that the short straps drop between the partition's straps to the south
row. The blockages are removed once the grid is built. Without the short straps the south row would be fed
only from the channels, 1.7 mm apart, and its rails alone would drop about 12 mV between them.

IR drop budget
--------------

The 3% budget per rail is shared out as 2% inside a partition and 1% on the top's grid. Nearly all of
the current flows along the TopMetal2 straps from the die edges to the partitions. For a strap of
length L that is fed at both ends and loaded evenly, the drop in the middle is
I R / 8. With all straps of one net in parallel this is

.. math::

   \Delta V = \frac{I \, \rho \, L}{8 \, W}

where ρ = 0.0145 Ω/sq (TopMetal2), L = 7,524.00 um and W = 21 x 12 um = 252 um per net.

The grid was sized in release 1.0 on an estimate. The routed partition of that release reported 42.9 mW
at the typical corner with the default switching activity (clock tree included), and we took 45 mW per
partition. The top's own cells reported 3.5 mW in the same way, so the total was 183 mW, or 153 mA at
1.2 V. The formula gives 8.3 mV (0.69%) for that current with the die length of this release. An analysis
of the placed grid of release 1.0 (straps 8 um apart at a 40 um pitch) with these powers and the feed pins
as sources gave:

======  =============  ========  ===================================
Net     Worst drop     Share     Where
======  =============  ========  ===================================
VDD     8.81 mV        0.73%     ``u_part2``, the middle of the die
VSS     8.83 mV        0.74%     ``u_part2``
======  =============  ========  ===================================

The top's grid therefore stays within its 1% up to a total power of about 245 mW. The estimate was not
repeated on the grid of release 1.1. Sign-off's static analysis of the release 1.1 layouts uses the
testbench workload instead, 23.54 mW at the typical corner with each partition at 4.596 mW. It gives a
worst drop of 0.819 mV (0.068%) on VDD and 1.152 mV (0.096%) on VSS, both at the east edge of the top
region, beside the ports.

The partition's own drop comes on top of that. In the chip a partition is fed only where the top's
TopMetal2 straps cross its TopMetal1 supply pins, 23 pins by 21 straps, or 483 points per net. These
points are written by scripts/feed_points.tcl from the partition's abstract and the top's outline and
strap settings (the same procedure that places the straps), and the partition's sign-off reads them as
its sources. ``make feed-points`` fails when the committed list no longer matches the straps. The
sign-off of the release 1.1 layouts gives, for the worse rail of each level:

==================  ==============  ===========  ==========
Level               Feed            Worst drop   Share
==================  ==============  ===========  ==========
``sdf_part``        483 crossings   0.585 mV     0.049%
``sdf_top``         strap ends      1.152 mV     0.096%
Sum, at most                        1.737 mV     0.145% of 3%
==================  ==============  ===========  ==========

In release 1.0 the partition, fed over all of its pins (the command's default), read the same drop as at
the crossings, since TopMetal1 between crossings 40 um apart adds almost nothing to the drop in the rails
below. That comparison was not repeated on the release 1.1 layouts.

Current density
---------------

Besides the drop, every supply wire and via must stay within the kit's average DC current limit, which
the technology LEF gives for each layer (``DCCURRENTDENSITY AVERAGE``). A metal's limit is a current per
micron of drawn width and a via layer's a current per cut. For the shapes that carry most of the supply
current that gives:

=============  ===============  ==================================  =================
Layer          Limit            Supply shape                        Carries at most
=============  ===============  ==================================  =================
Metal1         1 mA/um          rail, 0.44 um                       0.44 mA
Via1 to Via4   0.4 mA per cut   rail stack, 5 cuts                  2.0 mA
Metal4         2 mA/um          SRAM supply pin, 2.81 um            5.6 mA
Metal5         2 mA/um          strap over an SRAM, 2.0 um          4.0 mA
TopVia1        1.4 mA per cut   rail stack, 2 cuts                  2.8 mA
TopMetal1      15 mA/um         strap or partition pin, 2.2 um      33 mA
TopVia2        10 mA per cut    strap crossing, 6 cuts              60 mA
TopMetal2      16 mA/um         strap, 12 um                        192 mA
=============  ===============  ==================================  =================

The straps leave a wide margin. The whole macro draws about 45 mA per rail at the workload, fed at 42
strap ends, so even the whole current in one TopMetal2 strap would use less than a quarter of it. The rails
are the tightest layer. A rail segment next to a via stack carries what the cells on that rail draw up to
about halfway to the next stack, and the stacks stand 75.6 um apart in a partition and 81.84 um in the top
region.

The sign-off IR analysis writes the current of every segment and via of each supply net
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), and ``make current-density`` judges them with
scripts/current_density.py against each level's final DEF. A segment takes the width of the special wire
or macro pin that holds it. The solver also models the supply pins of the standard cells, so about one
Metal1 segment in ten runs from the rail into a cell pin. Such a segment takes the width of the narrowest
wire it crosses, and a segment inside cell pins alone takes the width of the pin, which can only overstate
its density.

The solver does not give every cut a resistor of its own. It joins a via array to the nodes it keeps on
each of the two layers, with one edge for each pair of nodes. The rail stacks and the 4 x 6 arrays on the
SRAM pins come out as one edge each, and a 6 x 1 TopVia2 array as two or three edges, whose TopMetal2
node can lie up to 4 um outside the array on the strap's 10 um grid of nodes. The check therefore gives
each via edge to the nearest array of its layer pair in the DEF, adds up the edges of every array and
divides the sum by the array's cut count, which assumes that the cuts of an array share the current
evenly. A via edge with no array within 5 um, a segment with no shape under it, a layer without a limit in
the technology LEF, an unreadable line and a missing or empty report all fail the check. ``make
test-current-density`` shows each of these on a small case cut from the partition's sign-off output.

The check sees what the IR analysis sees, that is the average DC current at the workload's power at the
typical corner, with ideal supplies at the feed points. RMS and peak current, the signal wires and any
dependence of the limit on temperature or width are not judged, since the LEF gives one figure per layer.
The report holds current magnitudes only, so the edges of one array are added as if they all carried
current the same way, which can only overstate a via. At the top, the solver loads each supply pin of a
partition at the pin's centre, half way up the die, and not at the 483 crossings through which the
partition draws its current in the chip. The TopMetal2 straps near the middle and the partition pins next
to them so read more current than they will carry. We read the cut layers' figures per cut. Read per
square micron of cut instead, they would allow 0.0144 mA per cut on Via1 to Via4 (0.19 um cuts), 0.25 mA
on TopVia1 and 8.1 mA on TopVia2. The figures of the release 1.1 layouts are in the integration notes
(Kernite-SDF integration notes, section Supplies and power).

Decap
-----

The top places decap in the free sites of the top region's rows before detailed routing (Kernite-SDF
specification, section Decoupling capacitance). The south row and the west strip take none, since the
checks of the placed top allow only block port buffers and tie cells there. The only step after routing
that moves cells is the clock trim (section Clock tree), which sizes the nine slot cells and five cells of
the tree delay again and legalizes them. In the release 1.1 layouts it made ``clock_ladder_4`` four sites
wider (``sg13g2_buf_1`` to ``sg13g2_buf_4``), and the legalizer moved nine cells beside the ladder to make
room, by up to 14.3 um (a tie cell of ``u_part3``, two rows up). The farthest of them stood 15.8 um from a
ladder cell. At most the trim can widen its 14 cells by 5 sites each (``sg13g2_buf_1`` to
``sg13g2_dlygate4sd3_1``), 70 sites in all. The reserve therefore holds every site within 30 um of a cell
of the ladder or the tree delay, about twice the distance of the farthest moved cell, and keeps 200 sites
free there.

The table gives the routed top of release 1.2, with the spare cells and the gated RTL, from the decap
report of the flow (``build/sdf_top/route/decap.rpt``).

=============================================  ==========  ==============
Item                                           Sites       Capacitance
=============================================  ==========  ==============
Free sites of the top region's rows            100,629
``sg13g2_decap_8``, 12,092 cells               84,644      429.3 pF
``sg13g2_decap_4``, 2,091 cells                8,364       37.4 pF
Reserve within 30 um of the ladder             46
Ends of runs, one to three sites               7,575
Free for the clock trim and fill               7,621
=============================================  ==========  ==============

The decap takes 92 % of the region's free sites and gives 467 pF between VDD and VSS. The reserve
holds few sites, because the ladder stands among the receiving buffers and diodes at ``u_part3``'s east
edge, where few sites are free. With the decap in place the router left no violation on Metal1, and every
decap cell stands as placed after detailed routing, after the trim and after fill. Decap counts as fill in
the utilization figures.

Checks of the placed top
------------------------

The flow fails when one of these checks fails, in both modes (``func`` and ``shift``):

* a warning while reading the constraints, such as a name that matches nothing
* an unconstrained endpoint that no path reaches
* a partition that is not fixed, is mirrored, is off the manufacturing grid, does not reach the north
  edge, or leaves more than 20 um to its neighbour
* an illegal cell placement, a cell in a channel or over a partition, a cell in the south row that
  serves no port, or a cell in the west strip other than a tie cell of ``u_part0``
* a supply pin off its net, a supply net that is not one connected grid, or a supply shape outside
  the die
* two TopMetal2 lines that break TM2.bR

Results
-------

The top's floorplan and scan check passed on the release 1.1 placement in ``make signoff`` at commit
ebfe69a: the top region holds 11,782 cells with 311,968 um2 in 520,931 um2 of rows (59.9 %), the south
row its 648 block port buffers and the west strip its 195 tie cells, and the nine chains hold 459 or 460
of the top's flip-flops on ``core_clk`` (75 on ``ring_clk``). The timing of the placed top in mode
``shift`` was not read. The figures below come from the flow's own report of
the placed top of the release 1.1 layouts (commit ebfe69a) and from its final DEF, with the partition's
abstract and timing views from its routed database. The timing is in mode ``func``, with wires estimated
from the placement, so it leaves out the clock tree and extraction.

===============================  ======================
Figure                           Value
===============================  ======================
Die                              7,524.00 x 835.98 um
Standard cells placed            12,625
Standard cell area               318,086 um2
West strip cells                 195 ties
South row cells                  648 buffers
Setup WNS, ``core_clk``          +0.92 ns
Setup TNS                        0.00 ns
===============================  ======================

The placement checks last passed in both modes on the placed top of release 1.0.

Clock tree
----------

The top builds two trees of its own. The ``core_clk`` tree reaches the top's 3,677 flip-flops on that
clock. The ``ring_clk`` tree reaches the top's 75 flip-flops on ``ring_clk`` and the ``ring_clk`` pin of
``u_part3``, from which the ring clock passes the partitions in series. The partition's timing view
gives the tree builder the ring insertion behind that pin, and the builder balances the top's ring
registers against it.

The ``core_clk`` of the partitions travels in slots, because the top has no way west except through the
partitions. ``u_part3`` takes four clock pins from the top: its own ``core_clk`` and the three slots that it
forwards, and slot ``k`` passes ``k`` + 1 feedthroughs before it becomes a partition's ``core_clk``. These
four pins are taken off the clock net while the tree is built, so that the builder can't balance them
against the top's registers. Afterwards they hang on a ladder of delay stages, and the top's own tree hangs
at its end.

Balancing the slots
~~~~~~~~~~~~~~~~~~~

Let ``F`` be one partition feedthrough, ``S`` one ladder stage, ``I`` the partition's own insertion from its
``core_clk`` pin to its registers, ``T`` the top tree's insertion from its root and ``E`` the delay between
the last ladder tap and that root. Counted from the first tap, the registers see these delays:

==============  ===========================================  ====================
Registers       Clock path from the first tap                Delay
==============  ===========================================  ====================
``u_part0``     slot 2, three feedthroughs                   3F + I
``u_part1``     one stage, slot 1, two feedthroughs          S + 2F + I
``u_part2``     two stages, slot 0, one feedthrough          2S + F + I
``u_part3``     three stages, ``core_clk``                   3S + I
top             three stages, the delay ``E``, the tree      3S + E + T
==============  ===========================================  ====================

With ``S`` = ``F`` every partition sees 3F + I, and the top joins them when ``E`` = ``I`` - ``T``. We take
``F`` from the partition's timing view as the top times it, ``I`` as the mean over the 4,522 sinks of the
routed partition for the slew at its clock pin, and ``T`` from the routed top. The figures below are those
of the routed top, read from the clock arrivals at the ladder taps, the partitions' pins and the
registers. ``F`` is the mean over the feedthroughs between a tap and a partition's pin, and ``I`` is read
with sign-off's extraction of the partition.

==========================================  ===============  ===============
Quantity                                    Slow             Fast
==========================================  ===============  ===============
``F``, one feedthrough                      0.64 to 0.72 ns  0.29 to 0.32 ns
``S``, one ladder stage                     0.59 to 0.72 ns  0.25 to 0.29 ns
``I``, at a 0.05 ns edge                    2.276 ns         0.947 ns
``E`` + ``T``, last tap to the top's        2.300 ns         0.981 ns
registers
==========================================  ===============  ===============

The first feedthrough in ``u_part3`` is the slowest, because the tap ahead of it drives its slot with an
edge of 0.15 ns at the slow corner.

==================================  ======================================
Stage                               Cells after the trim
==================================  ======================================
``S``, first slot stage             ``sg13g2_dlygate4sd1_1`` twice,
                                    ``sg13g2_buf_4``
``S``, second slot stage            ``sg13g2_dlygate4sd2_1``,
                                    ``sg13g2_buf_1`` twice
``S``, third slot stage             ``sg13g2_dlygate4sd1_1`` twice,
                                    ``sg13g2_buf_2``
``E``, ahead of the top's tree      ``sg13g2_buf_1`` twice,
                                    ``sg13g2_buf_2``,
                                    ``sg13g2_dlygate4sd1_1``,
                                    ``sg13g2_buf_4``
==================================  ======================================

Delay cells and buffers are 0.41 to 0.43 times as slow at the fast corner as at the slow one, but a
feedthrough, with its 1.7 mm of wire, is 0.45 times as slow. We match the stage at the slow corner, so at
the fast corner each stage falls about 10 ps short of a feedthrough.

``E`` was first chosen on the top built from commit d49428f, where it measured 1.08 ns at the slow corner
and 0.46 ns at the fast corner against a partition insertion ``I`` of 2.09 ns. A fixed ``E`` fell short
whenever the partition's tree changed, so the flow now sizes ``E`` and the ladder itself. After the clock
tree it trims ``E``: in the release 1.1 layouts the top's registers came 0.541 ns (slow) and 0.256 ns (fast)
after ``u_part3``'s before the trim and 0.129 ns and 0.028 ns before them after it. After routing it sizes
the nine slot cells and the cells of ``E`` again on the routed wires (run record "Clock balance of the gated
partition"), which gives the cells in the table above. It takes for each neighbour pair its offset plus
the gap between its own reading and the flat clock report (``TOP_CLOCK_BALANCE_GAP``, measured on the
release 1.5 layout, 0.035 ns for the top at the fast corner and at most 0.009 ns elsewhere), and it keeps
a size that lowers the worst pair or, the worst pair unchanged, the sum of all pairs. Over the release 1.5
partition, whose slot 0 chains are 0.043 ns (slow) and 0.033 ns (fast) shorter than release 1.2's, the
three stages came out as ``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_1``; then
``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_4``, ``sg13g2_buf_1``; then ``sg13g2_buf_2``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_4``, and ``E`` as ``sg13g2_dlygate4sd2_1`` twice,
``sg13g2_dlygate4sd1_1`` twice and ``sg13g2_buf_2`` ahead of its last cell (run record "Partition layout,
release 1.5").

Release 1.6 builds the partition's tree from inverter pairs, which brings ``I`` about 0.9 ns earlier, so
``E`` now holds three cells where it held six (``TOP_CLOCK_TREE_DELAY``: ``sg13g2_dlygate4sd1_1``,
``sg13g2_buf_2`` and the ``sg13g2_buf_8`` that drives the tree), and the top's tree takes the partition's
cells, inverters first. Before the trim the top's registers came 0.025 ns (slow) and 0.037 ns (fast) after
``u_part3``'s. After routing the three stages came out as ``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_buf_1``; then ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_1`` twice; then ``sg13g2_buf_4``,
``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2``, and ``E`` as ``sg13g2_buf_1`` and ``sg13g2_buf_2`` ahead of its
last cell (run record "Partition layout, release 1.6").

As an example, at the slow corner the first tap reaches slot 2 at 0.383 ns. Three feedthroughs bring it to
``u_part0``'s clock pin at 2.314 ns, and the partition's own tree adds 2.280 ns for that pin's slew, so
``u_part0``'s registers see the clock at 4.594 ns. The last tap reaches ``u_part3``'s clock pin at 2.319 ns,
and ``E`` and ``T`` add 2.300 ns, so the top's registers see it at 4.619 ns.

A root buffer (``sg13g2_buf_8``) stands beside the ``core_clk`` port and drives the long wire to the ladder,
which stands at the west edge of the top region at the height of the clock pins. The ladder's cells are kept
from repair and fixed once they are legal, so that the buffers placed later beside ``u_part3``'s pins can't
push them apart.

Tree settings
~~~~~~~~~~~~~

Leaf buffers take at most 8 sinks, IHP's fanout limit, and skew is bounded at 150 ps. We leave the spacing of
the root buffers to the builder. With a spacing of 150 to 200 um it built trees of 9 to 14 levels and 1.1 to
1.8 ns, against 7 to 9 levels and 0.9 ns without one. The tree of the release 1.1 layouts has 738 buffers
(538 leaves) in 7 to 8 levels, a latency of 1.30 to 1.36 ns on estimated wires, 62 ps of skew and at most
94 ps of slew at a register.

Timing repair follows the ladder, with the constraints read again, since the port budgets count from the
mean clock arrival of the finished tree. Two things are set up before it:

* Each output of ``u_part3`` that the top's logic takes gets a receiving buffer (``sg13g2_buf_4``) beside
  its pin, 247 in all. The partition's views carry no fanout limit, and each lane bit feeds the twelve
  entries of its lane buffer. Behind the receiving buffer every driver of the top is held to a fanout of 8.
* The nets of the block port buffers are kept as they are. The south row has room for these buffers and
  nothing else, so a hold cell on a block port net lands in the top region, hundreds of microns away. In one
  run, with the top's registers 0.3 ns before the partitions, such cells gave block ports 0.6 pF of wire
  and a setup slack of -2.2 ns. Hold at the block ports therefore rests on the clock balance.

Hold is repaired at both corners to a margin of 0.1 ns.

Clock results
~~~~~~~~~~~~~

The table gives the mean clock arrival at the registers of the routed top of the release 1.1 layouts,
with the flow's extraction, after the trim that follows routing. The partitions' figures are the arrival
at their clock pin plus ``I`` for that pin's slew. On an earlier layout built the same way, a flat timing
run found the means that this method gives within 3 ps (run record Clock trees across both levels).

=============  ==========  ==========  ==========  ==========
Registers      Slow        vs top      Fast        vs top
=============  ==========  ==========  ==========  ==========
top            4.619 ns                1.950 ns
``u_part3``    4.638 ns    +0.019 ns   1.922 ns    -0.028 ns
``u_part2``    4.607 ns    -0.012 ns   1.946 ns    -0.004 ns
``u_part1``    4.593 ns    -0.026 ns   1.955 ns    +0.005 ns
``u_part0``    4.594 ns    -0.025 ns   1.975 ns    +0.025 ns
=============  ==========  ==========  ==========  ==========

Neighbours differ by 0.031 ns at most at the slow corner and 0.028 ns at the fast corner, and the top's
registers lie within 0.025 ns of ``u_part0``'s at both corners. That is inside the 0.05 ns between
neighbours and the 0.15 ns between the top and ``u_part0`` that the port budgets assume (Kernite-SDF
timing constraints, section What the partition sees). Sign-off's hold slack of the top is +0.097 ns, on
``singles_ready`` at the fast corner.

The flat clock report (``make clock-report``) on the same layouts, with sign-off's extraction of both
levels, reads every neighbour within 0.031 ns at the slow corner and 0.032 ns at the fast corner, and the
top within 0.044 ns and 0.091 ns of ``u_part0``. The top's ring registers see ``ring_clk`` at 1.461 ns and
those of ``u_part3`` at 1.404 ns at the slow corner.

Routing
-------

The top routes its signals on Metal2 to TopMetal1 and keeps TopMetal2 for power. Before global routing the
flow lays the tracks of Metal1 to Metal5 on the cell grid, 0.48 um apart in x and 0.42 um apart in y, as in
the partition. The platform's own tracks swap the two pitches. The partitions start at y = 8.16 um, so their
east and west pins lie 0.18 um off these horizontal tracks. In x, ``u_part1`` and ``u_part3`` stand 0.24 um
off the vertical tracks, and the block ports lie up to 0.18 um beside their partition pins (section Pins).
The router handles all three.

The 707 nets between partition pins stay dont_touch and run as straight wires across the channels, which
hold no rows. Global routing keeps back 65% of Metal2 for pin access, 50% of Metal3 and 15% of the layers
above.

Antenna diodes
~~~~~~~~~~~~~~

Before global routing an ``sg13g2_antennanp`` is placed beside every partition input that the top drives
and beside every gate of the top that a partition output drives. The partition's abstract states antenna
areas for its pins, but these diodes protect the gates in the merged layout whatever the abstract says.

===================================  ======  ===========================================
Pins                                 Diodes  Place
===================================  ======  ===========================================
block ports                          648     south row, beside the block port buffers
``u_part3`` inputs from the top      24      west edge of the top region
receiving buffers                    247     beside each buffer
===================================  ======  ===========================================

The inputs of ``u_part0`` that tie cells hold in the west strip get no diode, since the tie cell's own
diffusion protects them. With a diode on the net the repair gave the diode a tie cell of its own.

After global routing, the hold repair buffers whole nets, so a hold buffer can take a net of more than 8
sinks. The flow runs the electrical repair once more before detailed routing. The router's own antenna
repair then finds 20 violations after detailed routing and cures them, and its last check finds none.

Results after routing
~~~~~~~~~~~~~~~~~~~~~

The table gives the release 1.1 layouts (commit ebfe69a). Setup is timed at the slow corner and hold at
the fast corner, in mode ``func``, with the partitions by their timing views. Wires are estimated before
detailed routing and extracted after it, with the flow's nominal rules at both corners. The last row is
sign-off's run on the same layout, with its own extraction at each corner.

=================  ==========  ==========  ==========  ==========  ==============  ===========
Stage              Setup WNS   Setup TNS   Hold WNS    Overflow    Router markers  Cell area
=================  ==========  ==========  ==========  ==========  ==============  ===========
Clock tree         +1.037 ns   0           +0.093 ns   not run     not run         333,822 um2
Global route       +0.955 ns   0           +0.093 ns   0           not run         339,042 um2
Detailed route     +0.855 ns   0           +0.073 ns   not run     1               339,050 um2
Sign-off           +0.888 ns   0           +0.097 ns   not run     0               339,050 um2
=================  ==========  ==========  ==========  ==========  ==============  ===========

The hold repair after the tree finds 13 endpoints short of the 0.1 ns margin and adds 3 hold buffers.
After routing the worst setup path is the block port ``blk3_valid`` into ``u_part1``, and the worst hold
path runs from ``singles_ready`` into ``u_feeder.single_sent[0]``. Global routing uses 16% of Metal2, 16%
of Metal3 and under 7% of the layers above. The router leaves 1 marker, a Metal3 spacing between the top's
wire at an east edge pin of ``u_part3`` (x = 6,874.4 um, y = 817.8 um) and the obstruction that the
partition's abstract lays over that pin. Sign-off's own routing check, which reads the same abstract,
finds no violation. Neither the flow nor sign-off finds a slew, capacitance or fanout violation. The first
sign-off of release 1.0 found six partition outputs over their capacitance limit, which the partition's
larger output buffers cleared (Kernite-SDF partition floorplan, section Clock tree).

Decap goes into the top region's free sites before detailed routing (section Decap), plain fill cells
take the rest after the clock trim, and the final GDS merges the partition's GDS into all four
instances. The run time of each stage was not measured on the release 1.1 layouts.

On the release 1.1 layouts every check of the top's sign-off passes (DRC, LVS, grid, power and IR
included), with SIGNOFF PASS in ``make signoff`` at commit ebfe69a, and flat timing across both levels
meets setup and hold in both modes at both corners.
