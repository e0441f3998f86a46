Kernite-SDF partition floorplan
===============================

The partition ``sdf_part`` is laid out as two block columns side by side, block 0 in the west column and
block 1 in the east column. Each column stacks, from south to north, band A (block port logic, FIFO, front
end, dividers and the flood map interface), the flood map, the table and band B (table interface,
corrections, and the partition logic shared by both blocks: merge, lane source, lane stations and ring
node). The flood map faces its pins down into band A and the table faces its pins up into band B, so each
SRAM's read registers sit right on its pins and nothing but control crosses the macro stack. The lanes,
credits and all other east-west pins run through band B, above the SRAMs.

The same hardened layout is placed four times at the top, unmirrored, with 20 um channels between the
partitions. The sizes below are derived from the synthesis of the complete RTL at ``FIFO_DEPTH`` = 8
(13,391 cells, of which 4,607 are flip-flops) and are set in the partition
flow's settings (``PART_CORE_ROWS``, ``PART_BAND_A_ROWS``, ``PART_EDGE_GAP``, ``PART_MACRO_HALO``,
``PART_PIN_STEP`` and the strap settings). Figures of the layout come from the release 1.1 layouts
(commit ebfe69a), unless a paragraph names another run.

Outline
-------

The width follows from the macros. A column is one SRAM wide (784.48 um). We leave 30 um between each
column and the partition edge and 60 um between the columns, where rows carry the logic and the wires
that join band A to band B on Metal2 and Metal4. That gives 2 x 784.48 + 2 x 30 + 60.16 = 1,689.12 um,
which is 3,519 sites of 0.48 um.

The height follows from the utilization target of 56 %, counted as cell and macro area over the core
area. The scan flip-flops are swapped in at the floorplan, so their extra area (14.52 um2 for each of the
4,607 flip-flops) is counted from the start. The figures are those of the gated pipeline (Kernite-SDF
specification, section Clock gating), whose flip-flops load without an enable multiplexer.

=======================================  ==============  ==============
Item                                     Area (um2)      Release 1.0
=======================================  ==============  ==============
Standard cells after synthesis           311,363         342,361
Scan flip-flops, added area              66,872          66,872
Four SRAMs (2 x 150,102 + 2 x 50,489)    401,183         401,183
Total                                    779,418         810,416
Core at 56 %                             1,391,818       1,447,171
=======================================  ==============  ==============

1,391,818 um2 over 1,689.12 um is 824.0 um, or 218.0 rows of 3.78 um. We take 217 rows (820.26 um), the
largest count that keeps the synthesized design at 56 % or above. It reads 56.25 %, and 218 rows would read
55.997 %. The die adds 4.80 um at the east and west edges and one row (3.78 um) at the south and north
edges for the pins, so the die is 1,698.72 x 827.82 um (1,406,234 um2, against 1,464,025 um2 with the 226
rows of release 1.0) and the core runs from (4.80, 3.78) to (1,693.92, 824.04).

``FIFO_DEPTH`` changes only band A. The architects allow 2 to 8 entries, and the core rows would follow
the depth like this (``make synth-depths``):

============  ======  ==========  ==========  =========
FIFO_DEPTH    Cells   Flip-flops  Cell area   Core rows
============  ======  ==========  ==========  =========
2             11,588  3,627       306,602     197
4             12,261  3,955       331,491     204
8             13,391  4,607       378,235     217
============  ======  ==========  ==========  =========

The cell area in this table includes the scan flip-flops.

Placement adds port buffers, feedthrough chains, tie cells and slew repair, and the clock tree, hold
buffers and timing repair follow, so the routed partition reads several points more. Release 1.0 went
from 56.2 % at the floorplan to 58.2 % placed and 60.3 % routed. The floorplan check accepts 55 to 60 %
at placement.

Columns and bands
-----------------

We size band A and band B by the area of the logic that belongs to each. A synthesis at ``FIFO_DEPTH`` = 4
with the module boundaries kept gave, per column, about 90,800 um2 for band A (FIFO 19,200, front end
15,100, two dividers 19,500, flood map interface 18,300, block glue and divider delay line 17,800, flood map
wrapper 900) and about 64,400 um2 for band B (corrections 37,900, table wrapper 900, and half of the shared
logic: ring node 31,800, lane stations 9,700, merge 5,100, lane source 3,500). Going from 4 to 8 entries
adds about 18,700 um2 a column, nearly all of it in the FIFO, so band A held about 109,500 um2 per column
in release 1.0.

Gating the pipeline removes an enable multiplexer from 966 flip-flops per block, 31,000 um2 per partition
in synthesis, or about 16 um2 a flip-flop. These are the groups of the gate table in the specification
that release 1.0 loaded through a multiplexer, so the FIFO entries, the two data words and the two ring
capture registers, which were gated already, do not count. Of the 966, 702 sit in band A (front end 152,
divider stages 400, flood map read, data and output registers 150) and 264 in band B (correction read,
data, product and output registers). Band A loses about 11,300 um2 a column and gains 700 um2 for the
FIFO's input gates, and band B loses about 4,200 um2. That leaves about 98,900 um2 in band A and 60,200 um2
in band B, and band A takes 62.2 % of the 148 rows that the 69-row SRAM stack leaves free. That is 92.1
rows, so band A has 92 rows and band B 56. The macro halos cut the top row of band A and the lowest two
rows of band B under the SRAM columns, so 91 and 54 rows run the full width there.

=================  ==============  ==============  ======================================
Region             y from (um)     y to (um)       Content
=================  ==============  ==============  ======================================
Band A             3.78            351.54          92 rows
Flood map          351.54          542.88          R0, pins on its south edge
Table              548.00          612.36          MX, pins on its north edge
Band B             616.36          824.04          rows from the table's halo to the core top
=================  ==============  ==============  ======================================

The flood map and the table are 191.34 um and 64.36 um high. The two must keep at least 2 um apart,
because the SRAMs' n-wells reach their edges and the kit's NW.b1 rule asks for 1.8 um of p-well between
n-wells of different nets. The first stack put the table's top edge on the row boundary 68 rows up, which
left 1.34 um between the macros, and sign-off's DRC found 1,552 NW.b1 markers along the two gaps. The flow
now takes the smallest whole number of rows that holds both macros and a 2 um gap (``stack_gap`` in
``flow/sdf_part/bands.tcl``). That is 69 rows (260.82 um), and with the table's top edge on the row boundary
the macros stand 5.12 um apart. Every macro has a halo of 4 um, inside which the rows are cut, so no cell
touches a macro.

=================================  ==========  ==========  ===========  ===========
Macro                              x (um)      y (um)      Orientation  Pins face
=================================  ==========  ==========  ===========  ===========
Block 0 flood map (512 x 64)       34.80       351.54      R0           band A
Block 0 table (64 x 64)            34.80       548.00      MX           band B
Block 1 flood map (512 x 64)       879.44      351.54      R0           band A
Block 1 table (64 x 64)            879.44      548.00      MX           band B
=================================  ==========  ==========  ===========  ===========

Both SRAMs have all their signal pins on the edge at y = 0 of the cell, on Metal2, which is why R0 and MX
are the orientations that face them into their bands. The flow finds the SRAMs by their master name and
assigns each to a column by the block instance (``u_blk0`` or ``u_blk1``) that its name starts with.

Pin plan
--------

Every east-west pair of the specification (Kernite-SDF specification, section "Partition ports") sits at
the same height and on the same layer on both edges, so the wires across a 20 um channel are straight.
The pins lie on the horizontal routing tracks, 0.42 um apart, and alternate between Metal3 and Metal5,
which keeps each layer at 0.84 um, two of its tracks. The five groups are spread evenly over band B, with
14.28 um between neighbouring groups.

========  ==============  ===================================================================
Edge      Layers          Pins
========  ==============  ===================================================================
South     Metal2, Metal4  ``blk0_*`` under the west column, ``blk1_*`` under the east column,
                          in the order valid, amp[0..47], time[0..31], 9.60 um apart
East      Metal3, Metal5  four lane slot groups, then the control group, in band B
West      Metal3, Metal5  the partner of each east pin, at its height
North     none            none
========  ==============  ===================================================================

The south pins are centred under their column on the site grid. ``blk0_valid`` lies at x = 43.20 um and
``blk1_valid`` at x = 887.52 um, both on Metal2, and each following bit steps 9.60 um (20 sites) east and
changes layer, so ``blk0_time[31]`` ends at 811.20 um and ``blk1_time[31]`` at 1,655.52 um.

The control group lies below the lanes and holds, from the top down: ``core_clk``,
``core_clk_slot[0..2]``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``,
``part_id[0..1]``, ``ring_in_data``, ``ring_in_frame``, ``ring_ret_out_data``, ``ring_ret_out_frame``,
``scan_in[0..8]`` and ``scan_ret_out[0..8]``, from y = 643.44 um down to 630.00 um. On the west edge
the same heights carry ``core_clk_fwd``, ``core_clk_slot_fwd[0..2]``, ``ring_clk_fwd``, the ``_fwd``
copies, ``ring_fwd_*``, ``ring_ret_in_*``, ``scan_fwd_out[0..8]`` and ``scan_ret_in[0..8]``.
``core_clk_slot_fwd[2]`` and ``credit_fwd[3]`` have no slot to serve and are tied low.

Bus plan
--------

Four lanes run east along the row of partitions to the top. Each partition edge carries four lane slots,
each a group of a valid bit, 64 data bits and a credit. A partition sends its own singles on east slot 0,
and its stations take west slot ``k`` to east slot ``k + 1`` one cycle later, so a lane moves down one
slot, 41.58 um, at every partition it passes. The credits run the other way, from ``credit_in[k + 1]``
on the east edge to ``credit_fwd[k]`` on the west edge, 41.58 um up. All figures in this section come from
the release 1.1 layouts (commit ebfe69a). The pins and the cells are read from the partition's final DEF.

Lanes and partitions
~~~~~~~~~~~~~~~~~~~~

Lane ``i`` starts in partition ``i`` and passes one station in every partition east of it, so it reaches
the top on ``u_part3``'s east slot ``3 - i``.

========  ===================  ===================  ===================  ===================
Lane      ``u_part0``          ``u_part1``          ``u_part2``          ``u_part3``
========  ===================  ===================  ===================  ===================
0         source, east 0       station 0, to 1      station 1, to 2      station 2, to 3
1         none                 source, east 0       station 0, to 1      station 1, to 2
2         none                 none                 source, east 0       station 0, to 1
3         none                 none                 none                 source, east 0
========  ===================  ===================  ===================  ===================

Station ``k`` is the register stage ``u_station.g_slot[k]`` with ``u_station.valid_q[k]``, which takes west
slot ``k`` and drives east slot ``k + 1``. The source is ``u_source``. ``u_part0``'s west inputs are tied
low in the west strip, so its stations never load.

Pins
~~~~

Each slot group holds the valid bit at its top, then data bits 0 to 63, then the slot's credit. Bit ``i``
lies 0.42 (``i`` + 1) um below the valid bit, on Metal5 for even ``i`` and on Metal3 for odd ``i``, so
each layer has a pin on every second track (0.84 um). On the east edge a group carries
``lane_out_valid[k]``, ``lane_out_data[64k+63:64k]`` and ``credit_in[k]``. On the west edge, at the same
heights and on the same layers, it carries ``lane_in_valid[k]``, ``lane_in_data[64k+63:64k]`` and
``credit_fwd[k]`` for slots 0 to 2, and only ``credit_fwd[3]`` for slot 3, which a tie cell holds low. Every
pin is 0.20 um wide and 0.72 um deep. The final DEF gives these heights, in partition coordinates:

====  ================  ================  ================  ================  ====================
Slot  Valid (um)        Data bit 0 (um)   Data bit 63 (um)  Credit (um)       Tracks used (um)
====  ================  ================  ================  ================  ====================
0     809.76, Metal3    809.34, Metal5    782.88, Metal3    782.46, Metal5    782.46 to 809.76
1     768.18, Metal3    767.76, Metal5    741.30, Metal3    740.88, Metal5    740.88 to 768.18
2     726.60, Metal3    726.18, Metal5    699.72, Metal3    699.30, Metal5    699.30 to 726.60
3     685.02, Metal3    684.60, Metal5    658.14, Metal3    657.72, Metal5    657.72 to 685.02
====  ================  ================  ================  ================  ====================

The groups repeat every 41.58 um and leave 14.28 um between them. At the top the partitions stand at
y = 8.16 um, so a pin lies 8.16 um higher in the top's coordinates.

Stations
~~~~~~~~

The placer puts each register stage where its neighbours leave room, and we do not constrain it. The
table gives the mean and the extent of each stage's 65 registers (64 data bits and the valid bit) and the
place of the clock gate that opens the data registers for a valid word, all taken at the cell centres.

==========================  ====================  =====================  =====================
Stage                       Mean x, y (um)        x extent (um)          Clock gate x, y (um)
==========================  ====================  =====================  =====================
source, east slot 0         1,515.7, 786.1        1,328.4 to 1,677.8     1,436.9, 746.5
station 0, to east slot 1   383.4, 778.4          270.0 to 782.2         468.2, 761.7
station 1, to east slot 2   292.7, 739.0          191.3 to 781.7         434.2, 761.7
station 2, to east slot 3   999.6, 694.1          928.6 to 1,066.8       939.6, 720.1
==========================  ====================  =====================  =====================

The station's credit registers sit in the west quarter of the partition, and the source's four credit
counter registers near the east end.

=====================================  ===========================  ==========================
Credit path                            Register                     x, y (um)
=====================================  ===========================  ==========================
``credit_in[0]``                       ``u_source.credits`` (4)     1,452.7 to 1,482.5, 731.4 to
                                                                    746.6
``credit_in[1]`` to ``credit_fwd[0]``  ``u_station.credit_q[0]``    430.8, 754.1
``credit_in[2]`` to ``credit_fwd[1]``  ``u_station.credit_q[1]``    399.6, 727.7
``credit_in[3]`` to ``credit_fwd[2]``  ``u_station.credit_q[2]``    400.1, 674.7
=====================================  ===========================  ==========================

At the top a station's place is the partition's origin plus these figures. The origins are x = 20.16,
1,738.80, 3,457.44 and 5,176.08 um for ``u_part0`` to ``u_part3``, all at y = 8.16 um, which gives the
mean register position of each lane in each partition in the top's coordinates:

========  ===================  ===================  ===================  ===================
Lane      ``u_part0`` (um)     ``u_part1`` (um)     ``u_part2`` (um)     ``u_part3`` (um)
========  ===================  ===================  ===================  ===================
0         1,535.9, 794.3       2,122.2, 786.6       3,750.1, 747.2       6,175.6, 702.3
1         none                 3,254.5, 794.3       3,840.8, 786.6       5,468.8, 747.2
2         none                 none                 4,973.2, 794.3       5,559.4, 786.6
3         none                 none                 none                 6,691.8, 794.3
========  ===================  ===================  ===================  ===================

Wires and repeaters
~~~~~~~~~~~~~~~~~~~

A station path has the port budget of 4.2 ns on its outer side and about 3.8 ns inside the partition, so
the station can stand anywhere along its track range. Timing and electrical repair put no repeater on the lane
wires. Every lane path holds the port buffer, an ``sg13g2_buf_4`` at an output and an ``sg13g2_buf_1``
at an input, which stands beside the station rather than at the pin, and on many bits hold cells between
the register and the output buffer. The long wire is therefore the one between the port buffer and the
pin, routed mostly on the pin's own layers, Metal5 and Metal3.

=========================  ====================  ===========  ============  ==========================
Ports                      Port buffers x (um)   Hold cells   Longest net   Routed on
=========================  ====================  ===========  ============  ==========================
east slot 0 (source)       1,560 to 1,692        76           141 um        Metal3 61 %, Metal5 31 %
east slot 1 (station 0)    311 to 834            27           1,435 um      Metal5 73 %, Metal3 25 %
east slot 2 (station 1)    247 to 822            none         1,501 um      Metal5 75 %, Metal3 23 %
east slot 3 (station 2)    943 to 1,204          41           773 um        Metal5 72 %, Metal3 26 %
west slot 0 (station 0)    94 to 288             89           308 um        Metal3 49 %, Metal5 45 %
west slot 1 (station 1)    68 to 240             81           247 um        Metal3 52 %, Metal5 42 %
west slot 2 (station 2)    813 to 933            none         963 um        Metal5 73 %, Metal3 25 %
``credit_in[1..3]``        432 to 459            none         1,290 um      Metal5 81 %, Metal3 18 %
``credit_fwd[0..2]``       178 to 214            4            231 um        Metal5 59 %, Metal3 36 %
=========================  ====================  ===========  ============  ==========================

A port buffer counts once per port, 65 in each lane slot, and its place is that of its cell centre.
"Longest net" is the routed length of the longest port net of the group, and the layer shares are those
of all its port nets. The longest wire, from station 1's output buffers to the east edge, is 1.5 mm on one
``sg13g2_buf_4``. Together with the next partition's input wire a lane bit can run about 2.7 mm on that
buffer. The top's worst slew, 1.494 ns at ``u_part2/lane_in_data[135]`` at the slow corner against a limit
of 2.397 ns, lies on such a path, and every pin meets its slew and capacitance limits at every corner in
the top's sign-off of the release 1.1 layouts. Flat timing on the same layouts gives the lanes at least
4.238 ns of setup slack at the slow corner (run record Flat timing across both levels).

The feedthroughs without a register (clock slots, ``ring_clk``, resets, ``test_mode``, ``scan_en`` and the
scan return path) each get a chain of three ``sg13g2_buf_8`` of their own, one at each pin and one
midway, 17 chains in all. In the final layout the middle buffers stand between x = 829 and 865 um. The
chains of the clock slots are therefore alike. With estimated wires each crossing takes 0.91 to 0.93 ns at
the slow corner at placement, and in the routed layout the slowest, the scan return path from
``scan_ret_in[5]`` to ``scan_ret_out[5]``, takes 0.83 ns, inside the bound of 1.0 ns in the constraints.

Power grid
----------

The grid has three layers:

* Metal1 rails along every row (0.44 um), joined by via stacks to TopMetal1.
* TopMetal1 straps, 2.2 um wide, VDD and VSS 4.0 um apart, every 75.6 um, starting 13.6 um from the core
  edge. They run the full height of the core and are the partition's supply pins. The top joins them from
  its TopMetal2 straps.
* Metal5 straps over each SRAM, 2.0 um wide, VDD and VSS 1.0 um apart, every 30.24 um. They cross the
  macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join them to TopMetal1.

Metal5 carries straps only over the SRAMs, so the lanes in band B keep all their Metal5 tracks.
``VDDARRAY!`` is joined to VDD.

The static drop inside the partition may be 2 % of the supply, as the specification shares out the 3 %
budget between the partition and the top. In the chip the partition is fed only where the top's TopMetal2
straps cross its TopMetal1 pins, 483 points per net, and its sign-off reads those points as its sources.
On the release 1.1 layouts, loaded with the testbench workload's 4.596 mW at the typical corner, the worst
drop is 0.585 mV (0.049 %) on VDD and 0.544 mV (0.045 %) on VSS. The top's own share and the sum are in
the top-level floorplan, section IR drop budget.

Decap
-----

Decap fills the free sites of every row before detailed routing, except near the SRAMs
(Kernite-SDF specification, section Decoupling capacitance). The repair after routing (section Routing)
works on the long nets into the SRAM pins and beside the stack. In the release 1.1 layouts it added 36
buffers and resized 19 cells, 16 of which kept their new size, and antenna repair added two diodes. All 54
of these cells lie within 30.24 um of an SRAM outline along x and y, half of them within 15.12 um. Of
them, 32 stand in the top nine rows of band A under the flood maps, 12 in the lowest eight rows of band B
over the tables and 10 in the gaps beside the stack. The legalizer then moved no cell, because every new
buffer found free sites where the repair put it. The reserve keeps those places free. No decap stands
within 40 um of an SRAM outline, which is two and a half rows beyond the farthest repair cell. The
repair's new cells took 279 sites, and the resized cells gave back 141.

The table gives the routed partition of release 1.2, with the spare cells, from the decap report of
the flow (``build/sdf_part/route/decap.rpt``).

=============================================  ==========  ==============
Item                                           Sites       Capacitance
=============================================  ==========  ==============
Free sites before detailed routing             270,893
``sg13g2_decap_8``, 29,775 cells               208,425     1,057.0 pF
``sg13g2_decap_4``, 2,837 cells                11,348      50.8 pF
Reserve within 40 um of the SRAMs              40,782
Ends of runs, one to three sites               10,338
Free for the repair and fill                   51,120
=============================================  ==========  ==============

The decap takes 81 % of the free sites and gives 1,108 pF between VDD and VSS. In the trial without
spares (run record "Decoupling capacitance, release 1.2") the same rows would have held 1,359 pF without
the reserve, so the reserve costs about 195 pF. With the decap in place the router left no violation on
Metal1 in any pass, and every decap cell stands as placed after detailed routing, after the repair and
after fill. Decap counts as fill in every utilization figure.

Scan
----

Right after the floorplan, before the power grid, every flip-flop is replaced by its scan twin under the
same name (``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, and likewise for the other drive strengths and
for ``sg13g2_dfrbp_*``). After global placement the flip-flops are stitched by location into nine chains.
Chains 0 to 7 take the ``core_clk`` flip-flops, cut into eight horizontal stripes of equal count with the
highest stripe on chain 0, and chain 8 takes the ``ring_clk`` flip-flops. Inside a chain the order runs
from east to west in columns 40 um wide and snakes up and down, so ``scan_in[k]`` on the east edge
reaches the first flip-flop and the last one drives ``scan_fwd_out[k]`` on the west edge. No chain ends
on the first stage of a synchronizer. ``scan_en`` reaches every scan enable through the buffer tree that
placement repair builds.

The chains hold 565 flip-flops each for chains 0 to 6, 563 for chain 7 and 89 for chain 8.

Checks
------

The flow stops with an error after placement when a constraint names an object that does not exist,
when an endpoint is not timed (an end that only a ``set_max_delay`` times and a port that carries a
generated clock count as timed), when a macro is not fixed, leaves the core, lies off the manufacturing
grid or overlaps another macro, when the placement is not legal, or when a supply pin is not on its net
or the grid of VDD or VSS is not connected.

A separate floorplan check holds the placed DEF and the flow's settings to this document: utilization
between 55 and 60 %, Metal2 to Metal5 as signal layers, a macro halo of at least 2 um with no cell inside
it, the orientation, column and stacking of the four SRAMs, the side and layer of every pin, the equal
height of every abutment pair, the supply pins on TopMetal1, and the nine scan chains (every flip-flop a
scan flip-flop on one chain of its own clock, each chain from ``scan_in[k]`` to ``scan_fwd_out[k]``,
``scan_en`` on every scan enable). The check wants 1.8 to 6 um between a flood map and its table. On the
placement of the release 1.1 layouts (``make signoff`` at commit ebfe69a) it met every target, with 58.1 %
utilization and 232 abutment pairs.

Results at placement
--------------------

The table gives the placed partition of the release 1.1 layouts at the slow corner (1.08 V, 125 C) with
the project's constraints, 5 % OCV, the uncertainties, the scan flip-flops and the clock gates, with ideal
clocks and estimated wires.

==========================  ==========================================================
Figure                      Value
==========================  ==========================================================
Core                        1,689.12 x 820.26 um (die 1,698.72 x 827.82 um)
Utilization                 58.1 % (cells and macros over the core)
Worst register slack        -0.023 ns, ``u_core_srst.stage2`` to ``u_blk0.u_lookup.sram_addr[5]``
Total negative slack        -0.162 ns
Worst feedthrough slack     -0.119 ns, ``part_id[0]`` to ``part_id_fwd[1]``, bound 1.0 ns
==========================  ==========================================================

Three paths miss: the decrement on the ``part_id`` feedthrough into ``part_id_fwd[1]`` and
``part_id_fwd[0]``, and the synchronized core reset into the flood map address register of block 0. They
are left to timing repair after the clock tree, which closes all of them.

Clock tree
----------

The partition has two trees. The ``core_clk`` tree reaches 4,522 sinks (the 4,518 flip-flops on
``core_clk`` and the four SRAMs), and the ``ring_clk`` tree reaches the 89 flip-flops of the ring node.
IHP's Liberty limits every driver to a fanout of 8, clock nets included, so a leaf buffer takes at most 8
sinks (``CTS_CLUSTER_SIZE``) and the ``core_clk`` tree needs at least 566 leaves. The repeaters on the
tree's upper levels stand at most 320 um apart (``CTS_BUF_DISTANCE``), which also lets a segment cross the
260.82 um of the SRAM stack without rows. Skew is bounded at 150 ps, which is 1.8 % of the period. Without
that bound the builder spends skew on timing. The tree builder reported the following for the release 1.1
layouts, which were built with repeaters at most 160 um apart, on estimated wires. It counts the 151 ps of
``core_clk`` as passing its bound. Section Release 1.5 gives the tree of the release layout.

==============  =====  =================  ============  ============  ==========
Clock           Sinks  Buffers            Latency (ns)  Skew (ps)     Wire (um)
==============  =====  =================  ============  ============  ==========
``core_clk``    4,522  1,415 (691 leaf)   2.16 to 2.31  151           130,568
``ring_clk``    89     26 (12 leaf)       0.75 to 0.76  6             3,473
==============  =====  =================  ============  ============  ==========

The SRAMs read on the same edge that their read registers capture, and the flood map read takes 6.42 ns of
the 8.51 ns period, so an SRAM clock pin must not arrive later than its read registers. The builder gives
each SRAM a leaf buffer of its own, and in the first routed layout that put the block 0 flood map's clock
16 ps after its first read register. The flow therefore moves each SRAM clock pin one level up the tree
after the tree is built, onto the net that drives its leaf buffer, and removes that buffer
(``flow/sdf_part/post_cts.tcl``). The routed layout, with extracted wires, gives these arrivals.

================================  ==========  ====================  ==========  ====================
SRAM                              Slow clock  Slow read registers   Fast clock  Fast read registers
================================  ==========  ====================  ==========  ====================
Block 0 flood map                 2.150 ns    2.474 to 2.735 ns     0.942 ns    1.082 to 1.176 ns
Block 1 flood map                 2.219 ns    2.468 to 2.618 ns     0.969 ns    1.082 to 1.111 ns
Block 0 table                     2.218 ns    2.372 to 2.827 ns     0.964 ns    1.027 to 1.198 ns
Block 1 table                     2.179 ns    2.370 to 2.438 ns     0.949 ns    1.036 to 1.068 ns
================================  ==========  ====================  ==========  ====================

Every SRAM clock now leads its first read register, by 154 to 324 ps at the slow corner and by 63 to
140 ps at the fast corner. The flat clock report of both levels (``make clock-report``) on the release 1.1
layouts finds the same in all four partitions, 139 to 314 ps at the slow corner and 59 to 129 ps at the
fast corner.

The feedthrough chains stay out of the tree. Their buffers and nets carry ``dont_touch``, so repair leaves
them alike. The chain of ``ring_clk_fwd`` starts on the ``ring_clk`` port net, and the tree builder would
hang its first buffer on a leaf of the ``ring_clk`` tree and delay the forwarded clock by the whole tree
(0.6 ns). The flow therefore takes that buffer off the net while the tree is built and puts it back on the
port afterwards. The delay of each routed chain from input port to output port, timed with the
constraints' port driver and load, was not measured on the release 1.1 layouts. At the slow corner every
chain meets its bound of 1.0 ns after routing. In the flat design of both levels, with sign-off's
extraction, the ring clock reaches each partition 0.622 ns after its east neighbour at the slow corner and
0.262 ns after it at the fast corner.

Timing repair follows the tree. The port budgets count from the mean clock arrival at the registers,
which exists only once the tree is built, so the flow reads the constraints again before it repairs
(``SKIP_CTS_REPAIR_TIMING`` and ``POST_CTS_TCL``). From there on the flow leaves ``scan_en`` free, so the
shift paths from each flip-flop to the next one in its chain get their hold repair at the same time as the
functional paths. Hold is repaired at the slow and the fast corner together (``CORNERS``) to a margin of
0.1 ns, because the SRAM data inputs need a hold time of up to 1.04 ns at the slow corner.

Before that repair, every output port that a ``sg13g2_buf_1`` or ``sg13g2_buf_2`` drives gets an
``sg13g2_buf_4`` in its place, and every output buffer is kept from repair. At the top each output drives
the neighbour's input pin, which brings about 0.19 pF of the neighbour's own wire to its input buffer. A
``sg13g2_buf_1`` may drive only 0.3 pF, and the ring return outputs broke that limit at the top by up to
29 fF. In the final layout 268 outputs end on an ``sg13g2_buf_4``. The rest end on the ``sg13g2_buf_8`` of
the feedthrough chains and the ``part_id`` logic, on the hold cells of ``scan_fwd_out[0..7]``, and on the
two tie cells.

``scan_en`` reaches the 4,607 scan enables and the test pins of the 74 clock gates through a buffer tree of
811 cells with a fanout of 8 at most. Its worst slew at an enable in the routed layout is 0.75 ns at the
slow corner, against the library limit of 2.5 ns.

Routing
-------

Signals are routed on Metal2 to Metal5. The routing tracks lie on the cell grid, 0.48 um apart in x (the
site width) and 0.42 um apart in y (a ninth of the row height), which are also the pitches of the
technology LEF. The pins on the east and west edges follow the horizontal tracks.

The SRAMs block Metal1 to Metal4 over their whole area, so every wire between band A and band B must pass
one of the three gaps beside the SRAM stack. Together the gaps are 120.16 um wide, which gives 250 vertical
tracks on Metal2 and as many on Metal4. In the placed partition of the first routing runs 440 nets crossed
the middle of the stack (run record Partition global route: overflow in the gaps beside the SRAM stack).
The largest groups are the ring node's SRAM write data (102 nets, since the same 64-bit word goes to the
flood maps in band A and the tables in band B), the timestamps between the dividers or the flood map
interface and the corrections (68), and the ring read data of the tables (39). That takes 88 % of the
vertical tracks, so the usual reserve of 65 % on Metal2 can't stand in the gaps. The global router
therefore gets its capacity by region.

=====================================  ===========  ===========  ===========  ===========
Region                                 Metal2       Metal3       Metal4       Metal5
=====================================  ===========  ===========  ===========  ===========
Bands A and B                          40 %         20 %         none         none
Gaps, and six rows at each mouth       none         20 %         none         none
=====================================  ===========  ===========  ===========  ===========

The table gives the share of each layer's tracks that the global router keeps back. Six rows (22.68 um)
at each end of the stack let the wires fan out from the gaps before the bands' reserve applies. The
floorplan's own adjustments (0.65, 0.5, 0.15 and 0.15) still guide placement.

Before global routing, an antenna diode (``sg13g2_antennanp``) is placed beside each of the 394 input
pins that have a load. When the diodes were added, the partition's abstract had no antenna values, so
the top could not see the gates behind an input. The diode covers the top's wire that lands on the pin.
Antennas inside the partition are repaired after global routing and again after detailed routing.

After detailed routing the flow extracts the routed wires and repairs slew and capacitance once more, then
routes again only the nets whose pins changed. The estimates before routing miss some long nets into
SRAM data pins and some port buffers that the placer left far from their port, and the extraction at
sign-off (maximum RC at the slow corner) reads them slower still. This repair therefore aims 40 % inside
the slew limit and 20 % inside the capacitance limit. In the release 1.1 layouts it resized 19 cells,
added 36 buffers on 22 nets and routed 58 nets again. Decap placed as fill after routing broke the kit's
Metal1 spacing rule (M1.b), so decap goes in before detailed routing (section Decap), and plain fill
cells take the sites that are left after the repair.

The SRAM views in the flow are run-time copies in which the read data pins' capacitance limit is given in
the library's unit. The kit's files give it as 6.4e-14 in a library whose unit is the picofarad, and the
timer would hold every read data pin to 0.064 aF. The copies give 0.064 pF, the end of the pins' own
tables, which is also what sign-off reads.

Tie cells
---------

The constant pins of the partition are mostly the SRAMs' write mask (``A_BM``, tied high) and their BIST
inputs (tied low), about 205 pins per SRAM, and the reset pins of registers without a reset. One tie cell
serves up to eight SRAM pins that lie close together and share a value. The kit's Liberty gives the tie
cells no limits of their own, so its defaults hold, a fanout of 8 and 0.3 pF, and repair keeps the
capacitance margin of 26 % back (section Repair margins), which leaves 0.222 pF. Eight loads of at most
15 fF take 0.12 pF, so about 0.1 pF is left for wire. At 0.183 fF/um (Metal3, the worst of the lower
layers) that is 560 um of wire, or 70 um for each of eight loads if each is counted as a wire of its own
from the tie cell. We take 50 um from the tie cell to its farthest load. The mask pins of one SRAM repeat
every 11.24 um along its edge, so eight of them span 79 um, and a tie cell in the first row beyond the
halo at their centre lies about 49 um from the outer two. Legalization moves a tie cell by a site or two,
so some runs of eight split into two groups. A pin over 15 fF keeps its own tie cell, and so does every pin
whose glitch would act at once: the SRAMs' ``A_BIST_EN``, ``A_BIST_CLK`` and ``A_DLY``, and the
asynchronous reset pin (``RESET_B``) of every flip-flop. The grouping runs after the placement repair
(``flow/sdf_part/tie_groups.tcl``), holds each shared tie cell and its net from later repair, and fails on
a tie cell with more than eight loads or more than the capacitance budget. The top's tie cells are left one
per pin, because its west strip holds ``u_part0``'s lane inputs, which carry 22 to 298 fF of the
partition's wire each.

Spare cells
-----------

The spare sets of the specification (Kernite-SDF specification, section Spare cells) must lie within
300 um of every site of the two bands, and they must fit on the fixed outline of 217 rows, where the
floorplan check allows 60 % at placement. Their number follows from the area of one set, how far a set
spreads around its centre, and the shape of the bands.

=======================================  =====  ==========
Part of a set                            Cells  Area (um2)
=======================================  =====  ==========
Gates                                    40     406.4
Scan flip-flops (``sg13g2_sdfrbpq_1``)   8      508.0
Clock gate (``sg13g2_slgcp_1``)          1      30.8
Tie-lo cells, 8 pins each                11     79.8
Set                                      60     1,025.1
=======================================  =====  ==========

The 78 gate inputs and the 8 D pins take 11 tie-lo cells. A spare input carries 1.4 to 10.6 fF, under the
15 fF of section Tie cells, so the wire budget of 70 um to each of eight loads holds for them too.

After global placement about 58 % of the rows are free, since the placer puts cells of 0.42 times the rows'
area on them. A set placed on the free sites nearest its centre therefore covers about 1,800 um2 of rows.
Its cells lie up to 40 um from that centre, and up to 49 um from their mean once detailed placement has
moved them. We allow 50 um for the spread. The sets stand on a grid over each band, and a site at the corner
of a grid cell lies W / 2n\ :sub:`x` + H / 2n\ :sub:`y` from its set's centre. That distance and the spread
must stay within the target, and the flow takes the grid with the fewest sets. Band A is 1,689.12 x 347.76
um and band B 1,689.12 x 211.68 um. The table gives the grids for a few targets, with the utilization that
the spares would add to the 58.1 % of the placed partition of release 1.1.

==========  ==============  ==============  ==========  ===========  ==============  ============
Distance    Band A          Band B          Sets        Area (um2)   Share of rows   Utilization
==========  ==============  ==============  ==========  ===========  ==============  ============
200 um      14 x 2          9 x 2           46          47,155       5.1 %           61.5 %
250 um      8 x 2           9 x 1           25          25,627       2.8 %           59.9 %
300 um      12 x 1          6 x 1           18          18,452       2.0 %           59.4 %
==========  ==============  ==============  ==========  ===========  ==============  ============

Within 200 um the spares would push the placed partition past the floorplan check's 60 %, and 250 um would
leave 0.1 points for the placement repair, whose cell area changes from one layout to the next. We take 300
um, with 18 sets. The bands are thin against the distance, so a set covers a strip of its band rather than a
full diamond, and that makes the count higher than the area of a diamond of 300 um would suggest. Sets of
half the size (20 gates and 4 flip-flops, 532 um2, spreading about 35 um) would lie within 200 um for the
same area, 37 of them, but a change of the planned size would then draw on two sets.

Band A holds 12 sets on a line at half its height (y = 177.66 um), 140.76 um apart, and band B 6 sets at
y = 718.20 um, 281.52 um apart. The flow places them after global placement and ahead of the scan stitch
(``flow/sdf_part/spares.tcl``, with ``SPARE_DISTANCE`` and ``SPARE_SPREAD`` in the settings). It finds the
free sites from the placed cells of each row, counting a cell in the row that holds its centre, and keeps
20 um inside every edge of a band, clear of the port buffers at the pins and of the SRAM interface
registers at the stack. The halos need no rule of their own, since the rows are cut there. Each set's
cells go widest first onto the free sites nearest its centre, and detailed placement then legalizes them
with the rest. The tie-lo cells take the set's pins row by row, eight at a time, and carry ``dont_touch``
with their nets like the shared ties of section Tie cells. The tie grouping after the placement repair
leaves them alone and counts them in its own check.

The floorplan check (``make check-floorplan``) counts the complete sets and fails unless there are exactly 18. A set is
complete when it holds the mix of the specification, every gate input and D is on a tie-lo cell of at most
eight loads, the clock gate takes ``scan_en`` on GATE and SCE and ``core_clk`` on CLK, every flip-flop
takes its clock from that gate and its reset from ``scan_en``, and every flip-flop is on one of chains 0
to 7. The check fails when a site of the bands lies more than 300 um from the farthest cell of its nearest
complete set, and it prints the spares' share beside the utilization. The DEF that it reads carries no
``dont_touch``, so the placement checks hold the gates and ties to it on the database and write the sets
and their coverage to ``build/sdf_part/place/spares.rpt``.

Coverage is judged over the two bands only. The rows in the gaps beside and between the SRAM stacks (30,
60 and 30 um wide, 69 rows) hold logic too, and they are not judged. From the set positions, a site in the
middle gap at (849, 480) um lies about 370 um from the nearest set's centre and about 410 um from its
farthest cell, so an ECO there draws on a set above 300 um away. This is an estimate from the positions,
not a figure of the check.

The flow's timer, unlike sign-off's, does not see the cleared flip-flops' outputs as constant, so in mode
``func`` it finds the scan paths that leave them unconstrained. The placement checks accept such an end
only when it is timed once ``scan_en`` opens the gates.

==========================================  ============  ==============
Figure of the placed partition              Release 1.1   Release 1.2
==========================================  ============  ==============
Spare cells (18 sets)                                     1,080
Utilization, of it the spares               58.1 %        59.4 %, 1.33 %
Coverage, worst site                                      281.9 um
Utilization after routing                   60.4 %        61.9 %
==========================================  ============  ==============

The release 1.2 column is that of the layouts with spares and decap that ``make signoff`` builds. The run
record "Spare cells" gives the timing and the clock tree of the first layout with spares against release
1.1.

Repair margins
--------------

Slew and capacitance are repaired inside the Liberty limits by a margin that covers the gap between the
flow's estimate and the sign-off extraction, measured on the layouts of release 1.0 at both corners (run
record "Repair margins from the estimate gap"). The gap was first hidden by a fault: the platform's layer
values give every via a tenth of the technology's resistance (2 ohm for 20 ohm), so the router's own
extraction after routing read 5.9 times less net resistance than sign-off on the median net. With the
technology's via resistance restored for the estimates and the extraction, the routed reading matches
sign-off within 2 % on resistance, and the worst signal net near a limit reads 1.18 times its routed slew
and 1.16 times its load. A margin m covers a ratio of 1 / (1 - m), so the repair on the extracted routes
takes 18 % on slew (covering 1.22) and 15 % on capacitance (covering 1.18). Before routing, global routing
reads near-limit loads 1.34 times low, so the capacitance margin is 26 % (covering 1.35), and the slew
margin stays at 20 %, which covers the 99th percentile of all signal nets. The ratios were taken over the
nets near a limit in release 1.0, so a net that comes near its limit only in this layout is covered by the
sign-off electrical check alone.

Results after routing
---------------------

The table gives the partition at each stage of the release 1.1 layouts (commit ebfe69a). Setup is timed
at the slow corner and hold at the fast corner, with estimated wires before detailed routing and extracted
wires after it. The last row is the partition's sign-off of the same layout, with sign-off's own
extraction at each corner.

==========================  ==========  ===========  ==========  ==========  ===========  ===========
Stage                       Setup WNS   Setup TNS    Hold WNS    Overflow    DRC markers  Utilization
==========================  ==========  ===========  ==========  ==========  ===========  ===========
Clock tree                  +0.220 ns   0            +0.054 ns   not run     not run      59.9 %
Global route                +0.220 ns   0            +0.050 ns   2 tracks    not run      60.4 %
Detailed route              +0.174 ns   0            +0.029 ns   not run     0            60.4 %
Sign-off                    +0.132 ns   0            +0.062 ns   not run     0            60.4 %
==========================  ==========  ===========  ==========  ==========  ===========  ===========

After detailed routing the worst setup path is the scan return feedthrough from ``scan_ret_in[5]`` to
``scan_ret_out[5]``, and the worst register path (+0.575 ns) runs from ``u_blk1.u_corr.data_energy[11]``
into the product register. The worst hold path runs from the slot 2 station to ``lane_out_data[206]``. The
global router leaves an overflow of 2 tracks, one on Metal2 and one on Metal3, with its tightest area
beside the centre gap just above the flood maps, where the detailed router finds free tracks.

The sign-off of the release 1.1 layouts passed timing in both modes at three corners, the electrical
limits, equivalence with the RTL, DRC, LVS, the grid and static IR drop.

Release 1.4
-----------

Release 1.4 is withdrawn in favour of release 1.4.1 (section Release 1.4.1), which keeps this section's
design but for the clock root and the slot chains' strips. This section describes release 1.4 as it was
released, with the paths of its own flow (``flow/sdf_part_14``, at commit a509e47).

Release 1.4 lays the partition out again as a drop-in replacement under the release 1.3 top, which does
not change. The RTL, the synthesized netlist of release 1.2, the ports, the outline (1,698.72 x 827.82 um,
217 rows), the pins with their shapes and the floorplan hooks are those of release 1.2. Two things differ.
The clock tree leaves the spare flip-flops out of its balance, and the partition holds 22 spare sets in
place of 18. The flow lives in ``flow/sdf_part_14`` and builds into ``build/sdf_part_14``. Its hooks source
the release 1.2 scripts where those are unchanged, and the release 1.2 partition and top and the release
1.3 ECO are still built bit for bit by their own flows. ``make signoff`` checks this by the hashes of the
three released DEFs.

The respin is about power. At the workload's steady window the release 1.2 partition draws 11.860 mW
against its target of 11.721 mW, and the whole excess lies in the clock tree, which draws 2.532 mW against
2.374 mW in release 1.1. The tree builder had balanced the 144 spare flip-flops behind their 18 set gates
with every other register, although they see clock edges in mode ``shift`` alone. The run record "Power at
the steady window, release 1.2" (section Attempts) shows why the set gates can't simply hang on leaf nets of
the tree. At the top that broke the zero-delay scan shift, and in the partition a set gate that drove its
flip-flops straight gave them a clock slew of 184 ps in ``shift``, against the limit of 150 ps. Release 1.4
gives the sets a clock branch of their own, a clock buffer each and a lockup latch at the exit of each
set's scan run.

Clock tree and spare branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the tree is built, the flow takes the CLK pin of each set gate off its clock net
(``flow/sdf_part_14/pre_cts.tcl``), so the builder sees the 4,522 sinks of release 1.1 again, against
4,666 in release 1.2. Once the tree stands, ``post_cts.tcl`` hangs the set gates on clocks outside it,
inserts the root delay (section Clock insertion held below) and then runs the release 1.2 hook, which moves
the SRAM clocks up a level, puts the clock feedthrough chains back on their ports and repairs timing.

The 21 ``core_clk`` set gates hang on a spare branch (``spare_branch.tcl``). It starts at a clock gate of
its own, ``clock_gate_spare_branch`` (sg13g2_slgcp_1), placed beside the ``core_clk`` pin with CLK on the
port net ahead of the root delay and GATE and SCE on ``scan_en``. An sg13g2_buf_16 behind the gate starts a
tree of sg13g2_buf_8 to the set gates. We build that tree by bisection. A group of set gates is split in
half across the longer side of its bounding box until it holds at most 6 gates within 400 um (width plus
height), and such a group gets a leaf buffer at its centre. A hop longer than 500 um gets repeaters, and a
buffer that would fall on an SRAM moves to the nearer edge of the stack. In this layout the branch has 28
buffers. The branch cells carry ``dont_touch``, so repair leaves the branch as built.

The ring set's gate takes ``ring_clk`` from the ring tree itself. The flow walks the tree level by level
from the port through its buffers and inverters, takes the first level that has a non-inverted net with
fewer than 8 loads (the fanout limit), and of those nets the one whose driver lies nearest the gate. In this
layout that net lies at depth 2.

Each set gate drives a set buffer ``clkbuf_spare_N`` (sg13g2_buf_4), which drives the 8 flip-flops of the
set, and the GATE_N pin of the set's lockup latch (section Scan chains and lockup latches below). The
buffer keeps the flip-flops' clock slew inside the limit of mode ``shift``.

In mode ``func`` ``scan_en`` is low, so the branch gate and the set gates stay closed. Of the branch, only
the clock pin of its gate sees ``core_clk`` edges, and of the ring set only the clock pin of its gate sees
``ring_clk`` edges.

=================================  ===================================  =====  =================================
Cell                               Master                               Count  Place
=================================  ===================================  =====  =================================
``clock_gate_spare_branch``        sg13g2_slgcp_1                       1      beside the ``core_clk`` pin
``clkbuf_spare_branch_*``          sg13g2_buf_16, then sg13g2_buf_8     28     from the pin to the set gates
``clkbuf_spare_N``                 sg13g2_buf_4                         22     at set N
``scan_lockup_N``                  sg13g2_dllrq_1                       22     at set N
``scan_lockup_tie_N``              sg13g2_tiehi                         22     at set N
``clkbuf_root_delay_0``, ``_1``    a buffer and a delay cell            2      beside the tree's root
=================================  ===================================  =====  =================================

At the clock tree stage, on estimated wires, the tree builder reports these trees for release 1.4:

============  =====  =======  ============  =========  =========  ======
Clock         Sinks  Buffers  Latency (ns)  Skew (ps)  Wire (um)  Levels
============  =====  =======  ============  =========  =========  ======
``core_clk``  4,522  1,305    2.15 to 2.31  168.5      128,657    29
``ring_clk``  89     24       0.63 to 0.64  5.1        3,290      10
============  =====  =======  ============  =========  =========  ======

The tree builder reports the 168.5 ps skew of ``core_clk`` as passing its 150 ps bound, since it judges
that bound with a share kept back for routing. The spare branch holds 28 buffers for the 21 core set gates,
and the ring set's gate hangs on ``clknet_1_0_0_ring_clk``.

Clock insertion held
~~~~~~~~~~~~~~~~~~~~

The top's slot ladder and the delay ahead of its tree were trimmed to the insertion of the release 1.2
partition (run record "Clock balance with the views at their RC corners"), and release 1.3 keeps every
cell of the top as it is. A release 1.4 partition may replace release 1.2's only if it presents the same
clock at its pins. At the slow and at the fast corner, the mean insertion at ``core_clk`` and the rise and
fall delays of the three slot chains must stay within 0.014 ns of release 1.2's. The bound comes from the
top. Each neighbour offset there is one step of the ladder less the slot chain of one partition, and
release 1.2's offsets leave 0.014 ns of the 0.05 ns that the clock report allows. The slot chains run from
``core_clk_slot[0]`` to ``core_clk_fwd``, from ``core_clk_slot[1]`` to ``core_clk_slot_fwd[0]`` and from
``core_clk_slot[2]`` to ``core_clk_slot_fwd[1]``, through three sg13g2_buf_8 each.

Without the spare flip-flops the tree comes out shorter. In the first trial with the set gates off the
tree, block 0's SRAM clocks arrived about 0.35 ns earlier at the slow corner than in release 1.2 (run record
"Power at the steady window, release 1.2", section Cause). Two cells between the port and the tree's root
``clkbuf_0_core_clk`` make up the difference, the buffer ``clkbuf_root_delay_0`` and the delay cell
``clkbuf_root_delay_1`` (``clock_root.tcl``). Once the tree stands, the flow tries every pair of
sg13g2_buf_1, _2, _4 or _8 with sg13g2_dlygate4sd1_1, 4sd2_1 or 4sd3_1, and keeps the pair whose mean
``core_clk`` register arrival lies nearest release 1.2's at the worse corner. The mean leaves out the SRAMs,
the clock gates and the spare flip-flops. Its target is release 1.2's mean at the same stage, read from
the release 1.2 clock tree database with placement parasitics at both corners in one session
(``root_target.tcl``). After routing, the ECO stage chooses the pair again against release 1.2's final
layout on sign-off's extractions, with sg13g2_buf_16 added to the buffers (section Repairs after routing
below).

The 51 feedthrough buffers, the slot chains among them, are placed FIRM where release 1.2 placed them
(``feedthroughs.tcl``, ahead of the placement repair), and so are the diodes on the slot chains' input ports
(``pre_global_route.tcl``). The flow stops when a cell is missing from the release 1.2 DEF or has another
master there.

The 12 nets of the slot chains keep release 1.2's wires exactly (``slot_wires.tcl``). Their pins and wires
are dumped from release 1.2's final database. While the detailed router works, in the routing stage and
again in the ECO stage, each chain net is a special net that carries those shapes, so every other net is
routed around them and the chain nets are left alone. Afterwards the special shapes go and each net gets
release 1.2's wiring back as ordinary wires. ``make slot-wires-14`` compares the pins, the wire encoding
and the shapes of the final chain nets with release 1.2's and fails on any difference. ``make
test-slot-wires-14`` shows it failing on a moved wire point.

Exact wires alone did not hold the delays, because the neighbours changed. With other nets packed at the
minimum spacing beside the held wires, the chain nets had 0.07 to 0.1 pF of coupling against 0.005 to
0.03 pF in release 1.2, and the chains were 0.08 to 0.11 ns slower at the slow corner. With a whole track
cleared on each side they were 0.03 to 0.07 ns faster. The flow therefore keeps a strip one spacing wide
clear on each side of every chain wire on Metal3 to Metal5 that runs 20 um or more, one spacing away from
the wire. The strips are routing obstructions only while the chain nets are held.

``make clock-insertion-14`` times the final layouts of both releases on their sign-off extractions, in one
session for each layout and corner, at the slews that the release 1.3 top gives at the pins of each
instance. It fails when a bounded figure differs from release 1.2's by more than 0.014 ns or is missing,
and it shows the spread of the arrivals, the SRAM clocks and the spare flip-flops beside them without a
bound. On the final layouts of the run record "Whole make signoff, release 1.4", with the slews at the
pins of ``u_part3``, it reads:

=======================  ======  ===========  ===========  ==========  =======
Figure (ns)              Corner  Release 1.2  Release 1.4  Difference  Verdict
=======================  ======  ===========  ===========  ==========  =======
insertion                slow    2.7437       2.8057       +0.0620     missed
``chain_slot0``, rise    slow    0.6910       0.6699       -0.0211     missed
``chain_slot1``, rise    slow    0.6426       0.6443       +0.0017     met
``chain_slot2``, rise    slow    0.6491       0.6286       -0.0205     missed
insertion                fast    1.0881       1.1398       +0.0517     missed
``chain_slot0``, rise    fast    0.2991       0.2901       -0.0090     met
``chain_slot1``, rise    fast    0.2681       0.2688       +0.0007     met
``chain_slot2``, rise    fast    0.2848       0.2744       -0.0104     met
=======================  ======  ===========  ===========  ==========  =======

The falling edges and the slews of the other instances give the same verdicts. The chains of slots 0 and
2 come out about 0.021 ns early at the slow corner, 0.007 ns beyond the bound, while every chain is within
it at the fast corner.

The insertion misses the bound, and this is open. It stays 0.05 to 0.06 ns later than release 1.2's at
both corners even with the smallest root pair, so the root cannot take out more. No pair of a buffer and a delay cell matches
both corners either, because the cells' delay grows by about 2.6 times from the fast to the slow corner,
while the delay that the root must make up grows by 3.3 times.

A partition whose clock arrives late moves the neighbour offsets at the top. Added to release 1.3's flat
figures, the chain and insertion shifts of the first routed layout, whose slot chains were routed again,
would have put three of the four
offsets at the slow corner outside the 0.05 ns bound, the worst at +0.069 ns between ``u_part1`` and
``u_part0``, while the fast corner stayed inside it. ``make r14-clock-report`` judges the offsets on the
flat design with the release 1.4 partitions and reads:

==========================  ==========  ==========  ======================
Offset, ``core_clk`` (ns)   Slow        Fast        Release 1.3, slow
==========================  ==========  ==========  ======================
``u_part1`` - ``u_part0``   +0.046      -0.010      +0.027
``u_part2`` - ``u_part1``   -0.040      -0.038      -0.034
``u_part3`` - ``u_part2``   +0.025      -0.027      +0.002
top - ``u_part3``           -0.070      -0.048      -0.008
spread of the level means   0.084       0.123
==========================  ==========  ==========  ======================

The offset between the top and ``u_part3`` misses the 0.05 ns bound at the slow corner, and the report
fails on it. The three other offsets and all four at the fast corner are within the bound.

Power budget by class
~~~~~~~~~~~~~~~~~~~~~

The class table (``make class-table``) holds the partition to the power of the release 1.1 layouts at the
window, 11.6579 mW, plus the power that its own spare and decap cells draw. In release 1.2 that came to
11.721 mW, with 0.038 mW of spares and 0.0246 mW of decap. The table counts a cell as a spare cell by its
name alone, and in release 1.4 only the cells of the specification's sets carry the prefix ``spare_``,
namely the 40 gates, the 8 flip-flops, the set gate and the 11 tie-lo cells of each set. The cells that
clock the sets are named apart. The set buffers, the branch buffers and the root delay cells count as
clock tree buffers, the branch gate as a clock gate, the lockup latches in a row of their own and their
tie-hi cells as tie cells. These clock cells must fit under the baseline.

In mode ``func`` the branch gate's clock pin and the two root delay cells switch in every ``core_clk`` cycle
and the clock pin of the ring set's gate in every ``ring_clk`` cycle. The branch buffers, the set gates and
buffers, the spare flip-flops and the latches see no clock edge and draw leakage alone.

The allowance for spares therefore shrinks in release 1.4, although there are four sets more. Release
1.2's 0.038 mW was drawn with the set gates' clock pins on the running clock tree. In release 1.4 the
spares come to about 0.0015 mW, of which 0.0004 mW is the ring set's gate. The limit from the baseline then
falls to about 11.6579 + 0.0015 + 0.0246 = 11.684 mW. Of the clock cells, the root pair draws 0.0089 mW and
the branch gate 0.0018 mW, and both count against the baseline. ``make r14-class-table`` judges two limits.
The class table holds the partition to the baseline plus this build's own spare and decap power, and
``--max-power-mw sdf_part 11.721`` holds it to release 1.2's figure as well.

=========================  ================  ================  =========================================
Class, ``sdf_part`` (mW)   Release 1.1       Release 1.2       Release 1.4
=========================  ================  ================  =========================================
clock gates                0.183             0.183             0.185
clock tree buffers         2.374             2.532             2.341
lockup latches                                                 0.000
spare cells                                  0.038             0.002
decap cells                                  0.025             0.025
total                      11.658            11.860            11.677
limit, baseline plus own                     11.721            11.684
limit, fixed                                                   11.721
=========================  ================  ================  =========================================

The release 1.1 and 1.2 figures are those of the run record "Power at the steady window, release 1.2",
at the typical corner, where the other classes are listed as well.

Spare sets
~~~~~~~~~~

The 22 sets hold the mix of the specification (Kernite-SDF specification, section Spare cells). The 18
sets of release 1.2 keep their places on the bands, and four sets are new.

==========  =========================  ==========  ======================================
Sets        Area                       Clock       Centre (um)
==========  =========================  ==========  ======================================
0 to 11     band A                     core_clk    y = 177.66, 140.76 um apart
12 to 17    band B                     core_clk    y = 718.20, 281.52 um apart
18          gap at the west edge       core_clk    (17.8, 481.9)
19          centre gap                 core_clk    (849.4, 481.9)
20          gap at the east edge       core_clk    (1,680.9, 481.9)
21          ring node                  ring_clk    about (866.6, 411.0)
==========  =========================  ==========  ======================================

Coverage is now judged over all row sites of the partition, and the rows of the three gaps beside and
between the SRAM stacks count as well. Between the halos the gaps at the edges are 26 um wide (30 um less
the 4 um halo), the centre gap is 52.16 um wide, and all three are 260.82 um high. One set at mid-height
then leaves a gap's corner 143.4 um (edge gaps) or 156.5 um (centre gap) from its centre, well inside the
300 um once the 50 um spread is added, and the grid rule of section Spare cells gives one set a gap. The
band sets keep 20 um inside each edge of their band. A gap is too narrow for that margin at its sides, and
its set keeps the 20 um at the ends of the gap alone, at the bottom and top of the stack.

The ring set stands at the centroid of the 89 ``ring_clk`` flip-flops, which lies in the centre gap as
well. It gives a change to the ring node spare flip-flops on ``ring_clk``, which take the partition's
synchronized ring reset in an ECO. The ring registers are spread over the partition, and some lie about
380 um from the ring set. Coverage is judged over all sets together and not by clock, so the 300 um do
not hold for the ring set alone.

The sets hold 22 x 60 = 1,320 spare cells of 22,552 um2. At placement the coverage reads 284.0 um over
522,431 sites. ``make check-floorplan-14`` counts the complete sets on the final DEF (mix, set buffer,
lockup latch, the branch or the ring tree behind the set gate, and the chains) and judges the coverage over
all row sites. On the final layout it reads the same 284.0 um, with the worst site at (428.40, 5.67) um,
and a utilization of 62.5 % with the SRAMs, of which the spare cells take 1.63 % (22,604 um2). The 52
um2 more are seven tie-lo cells of set 15, which the ECO stage gave its own tie each where sign-off's
extraction found the shared tie's wiring open (section Repairs after routing). At placement the
utilization was 60 % (828,910 um2).

Scan chains and lockup latches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design's flip-flops are stitched as in release 1.2 (section Scan). The 4,518 ``core_clk`` flip-flops
fill eight stripes of 565, of which chain 7 takes the 563 left over, and the 89 ``ring_clk`` flip-flops
form chain 8. Each set then goes in as one run, its 8 flip-flops from west to east followed by its lockup
latch ``scan_lockup_N``, after the nearest design flip-flop of a chain that holds fewer than its share of
the sets (``scan_stitch.tcl``). Since a run is anchored after a design flip-flop and never after a spare
one, no set splits the run of another. The 21 ``core_clk`` sets share chains 0 to 6 with 3 a chain, and the ring set goes on chain 8.
No chain starts or ends on a spare flip-flop or a latch, because their clocks stay off in ``func`` and the
chain's port would lose its arcs in the partition's views.

=====================  ==========  =============  =======
Chains                 Flip-flops  Of them spare  Latches
=====================  ==========  =============  =======
0 to 6, each           589         24             3
7                      563         0              0
8                      97          8              1
=====================  ==========  =============  =======

A latch (sg13g2_dllrq_1) takes D from the last flip-flop of its set, GATE_N from the set gate's output ahead
of the set buffer and RESET_B from a tie-hi cell ``scan_lockup_tie_N``, and its Q drives the scan input of the
next register. The spare branch taps ``core_clk`` ahead of the root delay and of the whole tree, and a set's
flip-flops see the shift edge before the registers around them. The ring set, whose gate hangs inside the ring
tree, relies on the same order, which the chain report below checks for each set. On the entry into a set the
capturing flip-flop is thus clocked first, which gives hold margin and costs setup out of the 40 ns shift
period, and no latch is needed. At the exit the order reverses. The latch closes at the rising edge of the set
clock and holds the last flip-flop's previous value through the high phase, and the later register behind it
takes that bit. The latch opens again at the falling edge, 20 ns before the next shift edge. Shift through
a set therefore relies on the low phase of the clock, and it was signed off at a 50 % duty cycle only.

``make chain-report-14`` times each set in mode ``shift`` on sign-off's extractions, one corner a session.
It fails when a set's first flip-flop is clocked later than its predecessor, when a latch is missing, or
when the hold or setup slack into the first flip-flop, into the latch or out of the latch is negative. On
the final layout it reads:

==============================================  ==============  ==============
Figure (ns)                                     Slow corner     Fast corner
==============================================  ==============  ==============
set clock ahead of its predecessor, core sets   0.465 to 0.973  0.167 to 0.379
set clock ahead of its predecessor, ring set    0.084           0.051
worst hold into a run's first flip-flop         +0.608          +0.224
worst hold into a lockup latch                  +0.508          +0.182
worst hold from a latch into its successor      +18.99          +19.58
==============================================  ==============  ==============

Setup is met by 18.9 ns or more at both corners. Sign-off lists the 22 latches under ``[[allow]]``
``latch`` in ``signoff/sdf_part_14.toml``.

Two sets can still follow each other on a chain. The report then judges the second set's first flip-flop
against the clock pin of its predecessor, which is the first set's latch. That GATE_N takes the set
gate's output ahead of the set buffer, so it is clocked earlier than the second set's flip-flops, and the
report would fail a pair that the latch makes safe. Release 1.4's report did not tell this case apart,
and release 1.4.1's does (section Release 1.4.1, Chain report and landing markers).

Partition edge
~~~~~~~~~~~~~~

The release 1.3 top was routed onto the pins of the release 1.2 partition, and its wires end on the pin
shapes, which reach 0.72 um into the outline. In release 1.2 the partition was routed first and the top's
router kept its spacing to the partition's abstract. With the top frozen the order is reversed, and the
partition must keep its spacing to what the top has drawn inside its outline.

A script therefore takes every wire and via of the release 1.3 top on Metal2 to Metal5 that lies inside
one of the four partition outlines, moves it into partition coordinates and merges the four instances into
one set of boxes (``make landing-shapes-14``). These are 7,415 shapes, merged into 3,182 boxes. The
partition's own pin shapes are cut out of them, since an obstruction over a pin would leave the pin
unreachable, and 2,599 obstruction boxes remain. Each top shape inside an outline belongs to a net that
lands on a pin of that instance. The boxes become routing obstructions after decap and ahead of detailed
routing (``pre_detail_route.tcl``) and leave after the repair that follows it, before fill
(``post_detail_route.tcl``). The final DEF carries none of them.

The detailed router reports 310 shorts between pin shapes and obstruction boxes that touch them. All are
slivers 2 nm wide at the outline, where a pin touches the box of the top's wire landing on it, which goes
with the obstructions. Release 1.4 read them so without a check, and release 1.4.1 checks each of them
(section Release 1.4.1, Chain report and landing markers).

The abstract must not change for the top. ``make lef-compare-14`` holds the release 1.4 abstract to release
1.2's in its size, the name, order, direction and shapes of each pin, and its obstructions on TopMetal1 and
TopMetal2, over which the top routes its supply straps. The obstructions of the lower layers follow the new
layout, and the landing boxes keep the partition's wires apart from the top's there. The compare leaves the
pins' antenna data out, and those follow the new layout too. In the first complete layout 673 of the 693
pins had changed antenna figures (``core_clk`` gate area 0.967 to 0.579 um2, maximum area ratio 4.67 to
26.72), so an antenna check of the top's wires into the partition must read them from the release 1.4
abstract. The Liberty views are written one corner a session, as in release 1.2.

Repairs after routing
~~~~~~~~~~~~~~~~~~~~~

From global routing on, the repairs keep data slews under 1.2 ns (``PART_FLOW_MAX_SLEW``, set in
``pre_global_route.tcl``). The bound is a setting of the flow only, and sign-off still judges Liberty's
2.5 ns. A first layout without it timed a register-read path at +0.017 ns at sign-off's maximum RC, against
+0.61 ns in the flow's own extraction, through gates that drive 140 to 170 fF across the SRAM stack.

After routing, the flow writes the routed layout, has sign-off extract it at the three corners and runs an
ECO stage on those extractions (``flow/sdf_part_14/eco.tcl``) in two steps. The root step loads the slow and
the fast corner and chooses the root pair again (section Clock insertion held). The hold step loads the
fast corner alone. With both corners loaded, the fast latencies of the gated clocks took parts of the slow
corner's, and the step mended hold misses that sign-off does not see. It puts a delay cell
sg13g2_dlygate4sd1_1 ahead of each end whose hold slack lies under 0.07 ns, with the other cells locked in
place, since the flow's hold repair, which estimates each net that it touches again, put in 719 buffers
for six such ends. An end at a port is reported and left. In this layout the step took six cells.

Sign-off then times hold at all three corners, not at the fast corner alone. Note that the SRAM inputs
need up to 1.04 ns of hold at the slow corner, where the first complete layout met them by 0.184 ns. The
final layout has a worst hold slack of +0.135 ns at the slow corner over all ends, the SRAM inputs
among them, and +0.122 ns at the typical corner.

The ECO stage takes out the plain fill (``sg13g2_fill_*``) before it routes and leaves every decap cell
FIXED where it stood. Decap is a CORE SPACER as well, and the first layout lost all of it to the stock
filler removal, after which the fill placement put plain fill in its place. Once the fill is back, the stage stops with an error if
a decap cell is missing or has moved, and its report reads "decap: all 32,567 cells stand as placed".

Nets that sign-off's extraction finds open lose their wires and are routed again together with the nets
that the ECO changed, with the landing obstructions in place and the slot chain nets held, and fill
follows. Where the extraction leaves a spare gate's input off its shared tie net, that input gets a tie-lo
cell of its own. Sign-off of the final layout (run record "Whole make signoff, release 1.4") passes all 29
checks, with a worst setup slack of +0.243 ns at the slow corner in both modes and a worst hold slack of
+0.070 ns at the fast corner. DRC reports no violations, and the utilization after routing is 62.49 %.

Release 1.4.1
-------------

Release 1.4.1 is the release 1.4 partition with its clock root chosen for the clock balance of the top
around it and its slot chains brought back to release 1.2's delays. The RTL, the netlist, the ports, the
outline, the pins, the landing shapes and the 22 spare sets are those of release 1.4, and the release 1.3
top stays byte for byte. The flow lives in ``flow/sdf_part_141`` and builds into ``build/sdf_part_141``.
Release 1.4 is withdrawn (Kernite-SDF integration notes, section Release 1.4.1). Both releases are built
by the same steps up to global routing. Release 1.4.1 then opens the strips beside the slot chain nets
over part of their length (section Slot chains below), so its detailed routing differs from release
1.4's, and the root step after routing chooses another design (section Root designs below). The
abstract's size, pins and TopMetal1 and TopMetal2 obstructions stay release 1.2's, while its lower
layers' obstructions and antenna data, the extractions and the timing views follow the new routing.

In release 1.4 the root step held the partition's mean ``core_clk`` arrival to release 1.2's within 0.014
ns. That bound was taken from the slot chains, and it does not apply to the insertion. The insertion moves
all four partitions by the same amount, so the offsets between neighbouring partitions stay as they are.
What it moves is the top against ``u_part3``, the top against ``u_part0``, the hold of paths that cross the
partition edge and the lead of each spare set over its chain predecessor. The smallest root pair left the
insertion 0.062 ns (slow) and 0.052 ns (fast) late, and the flat clock report then failed on the top
against ``u_part3`` at -0.070 ns.

Insertion window
~~~~~~~~~~~~~~~~

We write the insertion change as the mean ``core_clk`` arrival at the partition's registers less release
1.2's, at each corner, with the spare flip-flops left out. Each bound that it moves gives a range at each
corner, from the figure at no change, which is release 1.3's flat figure, since its partitions are release
1.2's. ``u_part0``'s clock
passes one slot chain in each of the three partitions east of it, and each chain may differ from release
1.2's by 0.014 ns, so the bounds through ``u_part0`` allow 0.042 ns for the chains in the worse direction.

===========================================  =================  =================  =================  =================
Bound                                        At no change,      At no change,      Change, slow (ns)  Change, fast (ns)
                                             slow               fast
===========================================  =================  =================  =================  =================
top less ``u_part3`` within 0.05 ns          -0.008 ns          +0.004 ns          -0.058 to +0.042   -0.046 to +0.054
top less ``u_part0`` within 0.15 ns          -0.013 ns          -0.087 ns          -0.121 to +0.095   -0.195 to +0.021
hold from the block ports, at least 0.048    +0.551 ns          +0.120 ns          up to +0.461       up to +0.030
hold of the lanes into the top               +1.042 ns          +0.384 ns          from -0.994        from -0.336
hold of the top's credits into ``u_part3``   +1.082 ns          +0.354 ns          up to +1.034       up to +0.306
spare set lead over its predecessor          +0.403 ns          +0.115 ns          from -0.403        from -0.115
hold into a spare run's first flip-flop      +0.639 ns          +0.182 ns          from -0.639        from -0.182
window, before the margin                                                          -0.058 to +0.042   -0.046 to +0.021
window, less 0.005 ns                                                              -0.053 to +0.037   -0.041 to +0.016
===========================================  =================  =================  =================  =================

The block ports are the detector inputs of the top, captured inside the partitions, and their hold slack
falls by the insertion change and the chain shift on the capturing partition's path. The flat hold target
of 0.048 ns is release 1.3's worst. The lanes from ``u_part3`` into the top gain hold as the partition's
clock comes later, and the top's credits into ``u_part3`` lose it. The two spare rows are release 1.4's
figures on the core sets (+0.465 and +0.167 ns of lead, +0.701 and +0.234 ns of hold, run record "Scan
chains and lockup latches, release 1.4"), less release 1.4's own change of +0.062 and +0.052 ns, since the spare branch taps ``core_clk`` ahead of the root and a set's
lead follows the root alone. The ring set hangs on ``ring_clk`` and does not move. The top's sign-off hold
with the partition views (+0.102 ns in release 1.3) runs through the same block ports. The hold rows
assume that each capturing register moves with the partition's mean. A new tree moves single registers
by more than that (in release 1.4 the top's credits into ``u_part3`` read +0.393 ns at the fast corner,
where the mean predicts +0.302 ns), which is why flat timing judges every path of the release layout
again, and no hold row comes near binding the window.

The margin of 0.005 ns covers what the window's arithmetic leaves out. The same commit rebuilds the same
layout at the same thread count, so the build adds nothing. Predicting the flat offsets from the
insertion and the chain shifts missed release 1.4's measured offsets by up to 0.004 ns (``u_part2`` less
``u_part1`` at the slow corner, -0.036 predicted and -0.040 ns measured, and the top less ``u_part0``
at both corners by 0.003 ns), partly because the top's own mean moved by -0.006 and -0.004 ns with the
partitions' pin loads. The margin covers that, and ``make clock-insertion-141`` judges the final
layout against the window less the margin. The root step's own estimate is a separate error, of the
choice alone. It times the port net to the root cells on estimated wires, since the routed layout's
extraction has no node for a root cell that the design rewires, and it read the fast insertion 0.0012 to
0.0016 ns earlier than the compare did in each of the five layouts below. The window is ``PART141_ROOT_WINDOW`` in ``flow/sdf_part_141/rules.mk``, read by
the root step and by ``make clock-insertion-141``.

Root designs
~~~~~~~~~~~~

The tree stage puts in the buffer and the delay cell of release 1.4 as before, since both corners of its
estimate call for them. After routing, the root step of the ECO stage times 23 designs on sign-off's
extractions: each of the three delay cells alone, each of five buffers alone, and each pair. A design
counts only with its insertion change inside the window at both corners, a slew of 0.15 ns or less at
the root cells' pins and the tree root's input at the typical corner, where sign-off holds clock pins to
150 ps, and root cells that draw no more than release 1.4's pair (sg13g2_buf_1 with
sg13g2_dlygate4sd1_1) at the worse of the slow and fast corners. The root nets carry the same loads in
both modes, so their slews are the same in both. Of the designs that count, the step keeps the one that
lies furthest inside the window, and it removes a cell that the design leaves out. No design can match
release 1.2 at both corners, because the cells and wires of this kit slow down by 2.8 times or less from
the fast to the slow corner, while the delay that release 1.2's tree spent on its spare flip-flops grew by
3.3 times. With the spare load back in its balance the tree is release 1.2's again, at its 2.532 mW, so no
other tree was built.

On the release layout the step reads, in ns from release 1.2, with the power of the root cells at the
worse corner and their slew at the typical one:

=======================================  ========  ========  =========  ==========  ==========  =======
Design                                   Slow      Fast      Power, mW  Slew, ns    Margin      Counts
=======================================  ========  ========  =========  ==========  ==========  =======
sg13g2_dlygate4sd1_1 alone               -0.0332   +0.0114   0.0089     0.110       +0.0046     kept
sg13g2_dlygate4sd2_1 alone               +0.0471   +0.0500   0.0096     0.110       -0.0340     no
sg13g2_buf_1 alone                       -0.1498   -0.0350   0.0068     0.100       -0.0968     no
sg13g2_buf_1 + sg13g2_dlygate4sd1_1      +0.0594   +0.0498   0.0111     0.110       -0.0338     no
sg13g2_buf_2 + sg13g2_dlygate4sd1_1      +0.0672   +0.0540   0.0124     0.110       -0.0380     no
sg13g2_buf_8 alone                       -0.2347   -0.0681   0.0160     0.050       -0.1817     no
=======================================  ========  ========  =========  ==========  ==========  =======

The other 17 designs lie further outside the window, and every one of the 23 has a typical root slew of
0.040 to 0.110 ns. All are in the run record "Clock root and slot chains, release 1.4.1", with those of the
layouts of the slot chain attempts. The delay cell alone stands 0.0046 ns inside the window at the fast
corner and 0.020 ns at the slow one, and sign-off's extraction of the final layout puts it at -0.032 and
+0.013 ns.

Power budget
~~~~~~~~~~~~

Release 1.4's partition drew 11.677 mW at the window against the class table's limit of 11.684 mW, a
margin of 0.007 mW. A new layout rebuilds the repair and hold buffers (0.488 mW together in release 1.4),
so the plan held what release 1.4.1 changes to a budget before layout. The root cells draw no more than
release 1.4's pair, 0.0089 mW at the typical corner, and the strips of the slot chains add at most 0.01
pF to the chain nets, about 0.0017 mW at 1.2 V and 117.5 MHz, since those nets switch with
``core_clk``. The root step judges its designs against the pair timed in the same session, 0.0111 mW at
the worse of the slow and fast corners.

The released strips spend 0.028 pF, 2.8 times the budget (section Slot chains). The budget stood for the
class table's margin before there was a layout, and the class table of the layout itself decides. With
the release DEF (1e66cbf2a2c9) the partition draws 11.680 mW, 0.004 mW under the limit of 11.684 mW and
0.041 mW under 11.721 mW. The budget's own arithmetic does not predict the table, though. From the
attempt before the release to the release the chain nets gained 0.020 pF, and the chain buffers that
drive them drew 0.004 mW more, as the arithmetic says. The partition rose by 0.016 mW, though, since the
repair buffers (four more, +0.009 mW) and the clock tree buffers (+0.004 mW) moved with a routing that
differs elsewhere too. Every routing change therefore
goes through the class table again before a release, and the attempt before the release, within the
budget at 11.664 mW, is the fallback if a later change leaves too little margin.

Slot chains
~~~~~~~~~~~

In release 1.4 the chains of slots 0 and 2 came out 0.021 ns early at the slow corner, against the bound of
0.014 ns, and slot 1 and all three chains at the fast corner were within it. The chain nets keep release
1.2's wires, and the strips beside them keep the neighbours a track away, so they carry less coupling than
in release 1.2. Release 1.2 gave the two long nets of each chain 0.0006 to 0.026 pF of coupling in the typical
extraction, and release 1.4 0.0004 to 0.0045 pF.

We opened the strips over part of each net's long wires, at the end nearer the net's receiving pin, where
a load slows the chain most. ``slot_wires.tcl`` takes the open length of each net from
``PART141_SLOT_OPEN``. The lengths follow from the coupling that the first, packed layout gave, about 0.1
fF per um of wire with both sides open.

The open lengths are given for the long nets of slots 0 and 2, ``feedthrough_core_clk_fwd_1`` and
``_fwd_2``, ``feedthrough_core_clk_slot_fwd_1__1`` and ``_1__2``, in um. Slot 1's nets keep their strips.
Delays are against release 1.2 at the slow corner, and the capacitance is what the attempt adds to the 12
chain nets of release 1.4 in the typical extraction.

=====================================  ==================  ==========  ==========================
Attempt                                Open lengths        Added, pF   Slots 0, 1 and 2 (ns)
=====================================  ==================  ==========  ==========================
release 1.4's strips                   none                0           -0.021, +0.002, -0.021
0.01 pF by each net's deficit          20, 36, 7, 38       +0.005      -0.020, +0.005, -0.018
0.01 pF on the last nets' ends         0, 50, 0, 50        +0.007      -0.016, +0.005, -0.017
release 1.2's coupling per net         74, 131, 25, 139    +0.008      -0.016, +0.006, -0.016
the same lengths times 1.6             118, 210, 40, 222   +0.028      +0.002, +0.007, -0.006
=====================================  ==================  ==========  ==========================

A neighbour that comes back next to a chain wire takes over part of the wire's capacitance to ground, so
each opening gained less than the packed density promised, and the three attempts inside the budget left
slots 0 and 2 at least 0.016 ns early. The factor of 1.6 for the last attempt comes from the first three.
Carried on in a straight line, their gains ask for about 1.4 times the third attempt's lengths for slot 0
and 2.0 times for slot 2, and 1.6 lies between. It overshot slot 0 (+0.002 ns), so the response is not
linear. The last attempt meets the bound at both corners, every chain within 0.007 ns of release 1.2's,
and it is the release (section Power budget). It spends 0.028 pF, against the budget of 0.01 pF, and
leaves the chain nets 0.0025 pF below release 1.2's total of 0.679 pF. One net goes beyond release
1.2's own, though. ``feedthrough_core_clk_fwd_1`` carries 0.018 pF of coupling against 0.0055 pF in
release 1.2 and 0.005 pF more in all, where release 1.2's worst chain net carried 0.026 pF. No crosstalk
analysis was run at any level, so its coupling is judged as capacitance only. The run record "Clock root
and slot chains, release 1.4.1" gives every attempt's figures.

Chain report and landing markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain report (section Scan chains and lockup latches) now judges each run against its real
predecessor. After a flip-flop the set's first flip-flop must not be clocked later than the flip-flop's
CLK rise. After another set's lockup latch it must not be clocked later than the latch's GATE_N fall,
since sg13g2_dllrq_1 is transparent while GATE_N is low and launches when it falls, half a shift period
after the rising edge. The table names the predecessor's kind. Hold into the first flip-flop stays
judged as before. No two sets follow each other in the layout, so ``make test-chain-report-141`` plants
the case: set 20's run is moved to follow ``scan_lockup_18``, and the report must pass it. With the
latch's GATE_N moved to the inverted root of the tree, it must fail with "is later than the GATE_N fall of
its predecessor latch". The release 1.4 script failed the correct pair and passed the inverted one on its
clock rule.

The detailed router reports shorts where a partition pin touches the landing box of the top wire on that
pin. ``make landing-markers-141`` pairs each marker that touches a landing box with a pin of the marker's
own net and with a piece of the top net on that pin of one of the four instances, taken from the top
DEF. Only the part of the top shape outside the pin counts, which is what became the obstruction. On the
final layout's report of 406 markers, all 310 at the landing shapes pair so, every one a sliver of 2 nm
that overlaps both its pin and its landing piece, and none touches another net's. They lie at the west
(12), east (139) and south (159) edges, up to 0.38 um inside the outline, not only at the west edge as
section Partition edge says. The other 96 lie on the held slot chain nets, where a strip placed one
spacing from its own segment lies across the same net's staggered neighbour segment or too close to a
line end. The flow writes the strips out by net, and the check passes such a marker only on a strip of
its own chain net (95), or on another chain's strip where the marker lies on its own net's held wire
(one, a jog of ``feedthrough_core_clk_slot_fwd_0__2`` under the strip of ``_1__2``). The strips leave
before fill, and the held wires are release 1.2's (``make slot-wires-141``). ``make
test-landing-markers-141`` shows the check failing on a marker renamed to a neighbour's net, a marker
with no pin, swapped top connections, a marker widened over another net's pin, an away marker renamed to
another chain net or to a net that is no chain, a missing or empty strips file, an unparsed line, and a
missing or empty report.

Results
~~~~~~~

On the release layout (DEF 1e66cbf2a2c9) the partition signs off with a setup slack of +0.237 ns at the
slow corner and a hold slack of +0.071 ns at the fast one. Under the release 1.3 top the flat design
reads:

==========================  ==========  ==========  ======================
Offset, ``core_clk`` (ns)   Slow        Fast        Release 1.3, slow
==========================  ==========  ==========  ======================
``u_part1`` - ``u_part0``   +0.030      -0.019      +0.027
``u_part2`` - ``u_part1``   -0.045      -0.040      -0.034
``u_part3`` - ``u_part2``   +0.000      -0.040      +0.002
top - ``u_part3``           +0.024      -0.009      -0.008
top - ``u_part0``           +0.010      -0.108      -0.013
==========================  ==========  ==========  ======================

Every neighbour offset lies within 0.05 ns and the top against ``u_part0`` within 0.15 ns at both
corners (``make r141-clock-report``). Flat timing reads a setup slack of +0.376 ns and a hold slack of
+0.071 ns, +0.108 ns at the block ports, against +0.120 ns in release 1.3. The core sets lead their
predecessors by 0.328 to 0.810 ns at the slow corner and 0.106 to 0.317 ns at the fast one, and hold
into a run's first flip-flop is met by +0.177 ns or more (``make chain-report-141``). Those leads lie
about 0.04 ns (slow) and 0.02 ns (fast) below what the window's arithmetic expected from release 1.4's,
since the routing moved the predecessors' clocks too.

Release 1.5
-----------

Release 1.5 lays the partition out again from the release 1.5 RTL, with the top laid out again over it
(Kernite-SDF integration notes, section Release 1.5). The flow is the partition's own
(``flow/sdf_part``, ``build/sdf_part``), and it now carries the spare scheme of release 1.4: 22 spare sets
with the release 1.2 mix, each stitched as one run of its chain behind a lockup latch, their clock gates
off the tree while it is built and behind the spare branch after it (sections Clock tree and spare
branch, Spare sets and Scan chains and lockup latches above), and the repairs' data slew bound of 1.2 ns
from global routing on. Release 1.4.1's anchors to the release 1.2 layout are gone: the feedthrough chains
and port diodes take the places that this layout gives them, the slot chains are routed like any other
net, no landing shapes of the release 1.3 top block the router, and no root delay stands ahead of the tree,
since the top's ladder is sized on this partition. The outline, rows, bands, pins, SRAM places and supply
grid are release 1.2's, and the abstract's outline, pins, port shapes and TopMetal1 and TopMetal2
obstructions equal release 1.4.1's.

The ring set stands at the centroid of the ring registers, as in release 1.4, unless that point lies
beside the SRAM stack. The ring node now sits in the centre gap, where the gap set 19 stands already, and
with both sets there global routing overflowed by 22 tracks in all three gaps at y = 468 to 490 um. Such a
ring set stands in the nearer band, 20 um from the stack, here at (909.6, 632.4) um, and global routing
ends with 1 track of overflow. Every row site lies within 287.2 um of a whole set.

The repeaters of the tree stand at most 320 um apart (section Clock tree). The tree builder reports:

============  =====  =======  ============  =========  =========  ======
Clock         Sinks  Buffers  Latency (ns)  Skew (ps)  Wire (um)  Levels
============  =====  =======  ============  =========  =========  ======
``core_clk``  4,525  946      2.28 to 2.44  155.9      117,680    15
``ring_clk``  89     20       0.90 to 0.91  5.3        3,373      6
============  =====  =======  ============  =========  =========  ======

The power target is release 1.1's partition at the workload's steady window plus the partition's own spare
and decap cells: 11.721 mW as release 1.2 fixed it, and 11.684 mW as the class table computes it from this
layout's spare and decap power. The release 1.5 partition draws
11.733 mW at the window, 0.012 mW over the first and 0.049 mW over the second. Against release 1.4.1
(11.680 mW) its tree draws 0.037 mW more and its repair and hold buffers 0.062 mW more, and its logic and
port buffers 0.056 mW less (run record "Partition layout, release 1.5").

Results
~~~~~~~

On the release layout (DEF 807431f7b0ca) the partition signs off with a setup slack of +0.160 ns at the
slow corner, a hold slack of +0.053 ns at the fast one, a static IR drop of 0.061 % and a clock slew of
64 ps at the typical corner. The standard cells fill 62.35 % of the core after routing. Under the release
1.5 top the flat design reads:

==========================  ==========  ==========
Offset, ``core_clk`` (ns)   Slow        Fast
==========================  ==========  ==========
``u_part1`` - ``u_part0``   -0.010      -0.022
``u_part2`` - ``u_part1``   +0.037      -0.011
``u_part3`` - ``u_part2``   -0.004      -0.009
top - ``u_part3``           -0.008      +0.042
top - ``u_part0``           +0.015      +0.000
==========================  ==========  ==========

Every neighbour offset lies within 0.05 ns and the top against ``u_part0`` within 0.15 ns at both corners
(``make clock-report``). The slot chains no longer match release 1.2's: the chains of slot 0 are 0.043 ns
(slow) and 0.033 ns (fast) shorter, and the top's routed trim sizes its ladder to them.

Release 1.6
-----------

Release 1.6 lays the partition out again from the release 1.6 RTL with the flow of release 1.5 and two
changes. The three gaps beside the SRAM stack stay free of cells during global placement, and the clock
tree is built from named cells.
Every wire between band A and band B passes those gaps, and the global router counts 515 tracks across the
stack's height for the 520 nets that must cross it. The first layout of the new RTL put 60 of the ring
port's cells into the centre gap, beside gap set 19, and global routing stopped with 82 gcell edges over.
``gap_keepout.tcl`` now puts a placement blockage over each gap between its halos, over the stack's height,
before global placement, and ``spare_sets.tcl`` removes the blockages before it places the sets, so the gap
sets 18 to 20 keep their places at mid-height. The ring node then stands in band A below the centre gap
(centroid of its cells at (833.7, 235.4) um), and the ring set at its centroid in band A. Every row site
lies within 285.1 um of a whole set at placement.

Left to itself, the tree builder kept to buffer families for this placement (CTS-0934) and built a tree
of 935 buffers with 2.33 to 2.52 ns of latency, and the partition drew 11.891 mW. The configuration now
names the tree's cells, inverters first (``PART_CTS_CELLS``), and the builder builds inverter pairs. It
reports:

============  =====  =====  ============  =========  =========  ======
Clock         Sinks  Cells  Latency (ns)  Skew (ps)  Wire (um)  Levels
============  =====  =====  ============  =========  =========  ======
``core_clk``  4,521  1,017  1.50 to 1.63  132.9      130,885    16
``ring_clk``  89     25     0.66 to 0.67  10.6       3,147      8
============  =====  =====  ============  =========  =========  ======

The tree's clock power falls from 2.708 mW to 2.221 mW, and the partition draws 11.355 mW at the window,
under the release target of 11.721 mW (run record "Partition layout, release 1.6"). The spare branch was
left as it was, so every spare set's clock now arrives after its chain predecessor's, by up to 0.794 ns at
the slow corner, and the chain report fails (design review R1.6-12). The partition's clock
arrives about 0.9 ns earlier than with the buffer tree, so the top's tree takes the same cells and two
cells stand ahead of its root where six stood (top floorplan settings, ``TOP_CLOCK_TREE_DELAY``).

On the release layout (DEF d4bc7bf9e043) global routing ends with 5 tracks over on the east gap, which the
detailed router resolves. The partition signs off with a setup slack of +0.280 ns at the slow corner, a
hold slack of +0.015 ns at the fast one, on ``SRAM_WDATA`` into a flood map's data pins, and a static IR
drop of 0.073 %. The worst clock slew at a register is 71 ps at the typical corner (limit 150 ps).
Standard cells and SRAMs fill 62.08 % of the core after routing. Under the release 1.6 top the flat design
reads:

==========================  ==========  ==========
Offset, ``core_clk`` (ns)   Slow        Fast
==========================  ==========  ==========
``u_part1`` - ``u_part0``   -0.015      -0.020
``u_part2`` - ``u_part1``   +0.041      -0.000
``u_part3`` - ``u_part2``   -0.016      -0.028
top - ``u_part3``           +0.044      +0.017
top - ``u_part0``           +0.054      -0.030
==========================  ==========  ==========

Every neighbour offset lies within 0.05 ns and the top against ``u_part0`` within 0.15 ns at both corners
(``make clock-report``). The top's routed trim used the gap to the flat report that was measured on the
release 1.5 layout.
