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
partitions. Every number below comes from the first synthesis of the complete RTL at ``FIFO_DEPTH`` = 4
(15,887 cells) and is set in the partition flow's settings (``PART_CORE_ROWS``, ``PART_BAND_A_ROWS``,
``PART_EDGE_GAP``, ``PART_MACRO_HALO``, ``PART_PIN_STEP`` and the strap settings).

Outline
-------

The width follows from the macros. A column is one SRAM wide (784.48 um). We leave 30 um between each
column and the partition edge and 60 um between the columns, where rows carry the logic and the wires
that join band A to band B on Metal2 and Metal4. That gives 2 x 784.48 + 2 x 30 + 60.16 = 1,689.12 um,
which is exactly 3,519 sites of 0.48 um.

The height follows from the utilization target of 56 %, counted as cell and macro area over the core
area. The scan flip-flops are swapped in at the floorplan, so their extra area (14.5 um2 for each of the
3,955 flip-flops) is counted from the start.

=======================================  ==============
Item                                     Area (um2)
=======================================  ==============
Standard cells after synthesis           304,904
Scan flip-flops, added area              57,407
Four SRAMs (2 x 150,102 + 2 x 50,489)    401,183
Total                                    763,494
Core at 56 %                             1,363,382
=======================================  ==============

1,363,382 um2 over 1,689.12 um is 807.2 um, or 213.5 rows of 3.78 um. We take 213 rows (805.14 um), the
largest count that keeps the synthesized design at 56 % or above. It reads 56.1 %. The die adds 4.80 um at the east and west edges and one row
(3.78 um) at the south and north edges for the pins, so the die is 1,698.72 x 812.70 um.

``FIFO_DEPTH`` changes only band A. When it is set, the rows change as follows, with the band split
recomputed in the same way.

============  ======  ==========  ==========  =========  ===========
FIFO_DEPTH    Cells   Flip-flops  Cell area   Core rows  Band A rows
============  ======  ==========  ==========  =========  ===========
2             15,176  3,627       337,096     206        77
4             15,887  3,955       362,311     213        85
8             16,989  4,607       409,232     226        100
============  ======  ==========  ==========  =========  ===========

The cell area in this table includes the scan flip-flops.

Placement adds port buffers, feedthrough chains and slew repair, about 2 % of the core, so the placed
partition reads 58 %. The clock tree and timing repair will add more. The floorplan check accepts 55 to
60 % at placement.

Columns and bands
-----------------

We size band A and band B by the area of the logic that belongs to each. A synthesis with the module
boundaries kept gives, per column, about 90,800 um2 for band A (FIFO 19,200, front end 15,100, two
dividers 19,500, flood map interface 18,300, block glue and divider delay line 17,800, flood map wrapper
900) and about 64,400 um2 for band B (corrections 37,900, table wrapper 900, and half of the shared logic:
ring node 31,800, lane stations 9,700, merge 5,100, lane source 3,500). Band A therefore takes 58.5 % of
the 145 rows that the SRAM stack leaves free, which is 85 rows.

=================  ==============  ==============  ======================================
Region             y from (um)     y to (um)       Content
=================  ==============  ==============  ======================================
Band A             3.78            325.08          85 rows
Flood map          325.08          516.42          R0, pins on its south edge
Table              517.76          582.12          MX, pins on its north edge
Band B             586.12          808.92          rows from the table's halo to the core top
=================  ==============  ==============  ======================================

The flood map and the table are 191.34 um and 64.36 um high. We stack them in 68 rows (257.04 um) and
place the table so that its top edge lies on a row boundary, which leaves 1.34 um between the two macros.
Every macro has a halo of 4 um, inside which the rows are cut, so no cell touches a macro.

=================================  ==========  ==========  ===========  ===========
Macro                              x (um)      y (um)      Orientation  Pins face
=================================  ==========  ==========  ===========  ===========
Block 0 flood map (512 x 64)       34.80       325.08      R0           band A
Block 0 table (64 x 64)            34.80       517.76      MX           band B
Block 1 flood map (512 x 64)       879.44      325.08      R0           band A
Block 1 table (64 x 64)            879.44      517.76      MX           band B
=================================  ==========  ==========  ===========  ===========

Both SRAMs have all their signal pins on the edge at y = 0 of the cell, on Metal2, which is why R0 and MX
are the orientations that face them into their bands. The flow finds the SRAMs by their master name and
assigns each to a column by the block instance (``u_blk0`` or ``u_blk1``) that its name starts with.

Pin plan
--------

Every east-west pair of the specification (Kernite-SDF specification, section "Partition ports") sits at
exactly the same height and on the same layer on both edges, so the wires across a 20 um channel are
straight. The pins are 0.48 um apart and alternate between Metal3 and Metal5, which keeps each layer at
0.96 um, two of its tracks. The groups are spread evenly over band B.

========  ==============  ===================================================================
Edge      Layers          Pins
========  ==============  ===================================================================
South     Metal2, Metal4  ``blk0_*`` under the west column, ``blk1_*`` under the east column,
                          in the order valid, amp[0..47], time[0..31], 9.66 um apart
East      Metal3, Metal5  four lane slot groups, then the control group, in band B
West      Metal3, Metal5  the partner of each east pin, at its height
North     none            none
========  ==============  ===================================================================

The control group lies below the lanes and holds, from the top down: ``core_clk``,
``core_clk_slot[0..2]``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``,
``part_id[0..1]``, ``ring_in_data``, ``ring_in_frame``, ``ring_ret_out_data``, ``ring_ret_out_frame``,
``scan_in[0..8]`` and ``scan_ret_out[0..8]``, from y = 614.40 um down to 599.04 um. On the west edge
the same heights carry ``core_clk_fwd``, ``core_clk_slot_fwd[0..2]``, ``ring_clk_fwd``, the ``_fwd``
copies, ``ring_fwd_*``, ``ring_ret_in_*``, ``scan_fwd_out[0..8]`` and ``scan_ret_in[0..8]``.

Bus plan
--------

A lane slot group holds the valid bit at its top, then data bits 0 to 63, then the slot's credit at its
bottom. On the east edge these are ``lane_out_valid[k]``, ``lane_out_data[64k+63:64k]`` and
``credit_in[k]``. On the west edge, at the same heights, they are ``lane_in_valid[k]``,
``lane_in_data[64k+63:64k]`` and ``credit_fwd[k]`` for slots 0 to 2, and only ``credit_fwd[3]`` for slot
3. Bit i of a slot lies at 0.48 (i + 1) um below the valid bit, on Metal5 for even i and on Metal3 for odd
i.

====  ===============  ===============  ==============  =====================================
Slot  Valid at (um)    Credit at (um)   Track range     Station (x, y at placement, um)
====  ===============  ===============  ==============  =====================================
0     794.88, Metal3   763.68, Metal5   763.7 - 794.9   lane source and merge near x = 1,400
1     749.76, Metal3   718.56, Metal5   718.6 - 749.8   slot 0 station near x = 306, y = 757
2     704.64, Metal3   673.44, Metal5   673.4 - 704.6   slot 1 station near x = 216, y = 709
3     659.52, Metal3   628.32, Metal5   628.3 - 659.5   slot 2 station near x = 958, y = 670
====  ===============  ===============  ==============  =====================================

The station that feeds slot k + 1 takes slot k from the west edge, so each station sits between two
adjacent track ranges and the shift of a slot by one happens inside the partition, 45.12 um down. The
credit stations sit in the middle of the partition (x near 860 um).

We leave the station's x to the placer. A station path has the port budget of 4.2 ns on the outer side,
which leaves about 3.8 ns inside the partition after uncertainty and setup, while the whole width of
1.7 mm takes well under 1.5 ns with repeaters. The station can therefore stand anywhere along its track
range, and the placer puts it where the neighbouring logic leaves room.

The feedthroughs without a register (clock slots, ``ring_clk``, resets, ``test_mode``, ``scan_en`` and the
scan return path) each get a chain of three ``sg13g2_buf_8`` of their own, one at each pin and one
midway. The chains of the clock slots are therefore alike, and each crossing takes about 0.9 ns at the
slow corner, inside the bound of 1.0 ns in the constraints.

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
budget between the partition and the top. With the TopMetal1 pins as the feed, a vectorless analysis of
the placed partition at the slow corner (31 mW, input activity 0.2) gives a worst drop of 0.30 % on VDD
and 0.34 % on VSS. The estimate rests on placement without parasitics and on a vectorless SRAM power, so
it must be repeated with the workload's activity on the routed layout.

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

At placement the chains hold 484 flip-flops each for chains 0 to 6, 478 for chain 7 and 89 for chain 8.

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
scan flip-flop on exactly one chain of its own clock, each chain from ``scan_in[k]`` to
``scan_fwd_out[k]``, ``scan_en`` on every scan enable).

Results at placement
--------------------

The table gives the placed partition at the slow corner (1.08 V, 125 C) with the project's constraints,
5 % OCV, the uncertainties, the scan flip-flops and the clock gates, with ideal clocks and estimated
wires.

==========================  ==========================================================
Figure                      Value
==========================  ==========================================================
Core                        1,689.12 x 805.14 um (die 1,698.72 x 812.70 um)
Utilization                 58.2 % (cells and macros over the core)
Worst setup slack           -0.058 ns, ``part_id`` to ``part_id_fwd[1]``, bound 1.0 ns
Total negative slack        -0.058 ns
Worst ``core_clk`` slack    +0.33 ns, to ``u_blk0.u_corr.out_valid``
Equivalence                 placed netlist with ``scan_en`` = 0 equal to the RTL
==========================  ==========================================================

The only miss is the decrement on the ``part_id`` feedthrough, a logic path that the feedthrough chains
do not cover. It is left to timing repair after the clock tree.

Clock tree
----------

The partition has two trees. The ``core_clk`` tree reaches 4,522 sinks (the flip-flops, the four SRAMs and
the 50 clock gates), and the ``ring_clk`` tree reaches the 89 flip-flops of the ring node. IHP's Liberty
limits every driver to a fanout of 8, clock nets included, so a leaf buffer takes at most 8 sinks
(``CTS_CLUSTER_SIZE``) and the ``core_clk`` tree needs at least 566 leaves. We ask for root buffers at
most 160 um apart (``CTS_BUF_DISTANCE``), but the SRAM stack leaves 257 um without rows, so the longest
root segment is 285 um. Skew is bounded at 150 ps, which is 1.8 % of the period. Without that bound the
builder spends skew on timing. The tree builder reported the following for the final layout, on
estimated wires.

==============  =====  ===============  ============  ============  ==========
Clock           Sinks  Buffers          Latency (ns)  Skew (ps)     Wire (um)
==============  =====  ===============  ============  ============  ==========
``core_clk``    4,522  1,088            2.03 to 2.14  117           111,479
``ring_clk``    89     26               0.60          4             2,848
==============  =====  ===============  ============  ============  ==========

The SRAMs read on the same edge that their read registers capture, and the flood map read takes 6.42 ns of
the 8.51 ns period, so an SRAM clock pin must not arrive later than its read registers. The tree builder
balances the SRAM pins with the flip-flops, and the routed layout gives these arrivals.

================================  ==========  ====================  ==========  ====================
SRAM                              Slow clock  Slow read registers   Fast clock  Fast read registers
================================  ==========  ====================  ==========  ====================
Block 0 flood map                 2.219 ns    2.203 to 2.290 ns     0.932 ns    0.931 to 0.965 ns
Block 1 flood map                 2.199 ns    2.230 to 2.296 ns     0.934 ns    0.945 to 0.982 ns
Block 0 table                     2.230 ns    2.284 to 2.303 ns     0.936 ns    0.960 to 0.971 ns
Block 1 table                     2.191 ns    2.396 to 2.517 ns     0.921 ns    1.013 to 1.053 ns
================================  ==========  ====================  ==========  ====================

One read register of the block 0 flood map is 16 ps early at the slow corner and 1 ps at the fast
corner. The flood map reads keep 0.76 ns of setup slack at the slow corner, so we leave it.

The feedthrough chains stay out of the tree. Their buffers and nets carry ``dont_touch``, so repair leaves
them alike. The chain of ``ring_clk_fwd`` starts on the ``ring_clk`` port net, and the tree builder would
hang its first buffer on a leaf of the ``ring_clk`` tree and delay the forwarded clock by the whole tree
(0.6 ns). The flow therefore takes that buffer off the net while the tree is built and puts it back on the
port afterwards. The routed chains have these delays, from input port to output port.

==================================================  ==============  ==============
Chain                                               Slow (ns)       Fast (ns)
==================================================  ==============  ==============
``core_clk_slot[0]`` to ``core_clk_fwd``            0.628           0.282
``core_clk_slot[1]`` to ``core_clk_slot_fwd[0]``    0.654           0.297
``core_clk_slot[2]`` to ``core_clk_slot_fwd[1]``    0.656           0.297
``ring_clk`` to ``ring_clk_fwd``                    0.605 to 0.668  0.267 to 0.295
==================================================  ==============  ==============

The three clock slots differ by 28 ps at the slow corner and 15 ps at the fast corner.

Timing repair follows the tree. The port budgets count from the mean clock arrival at the registers,
which exists only once the tree is built, so the flow reads the constraints again before it repairs
(``SKIP_CTS_REPAIR_TIMING`` and ``POST_CTS_TCL``). From there on the flow leaves ``scan_en`` free, so the
shift paths from each flip-flop to the next one in its chain get their hold repair at the same time as the
functional paths. Hold is repaired at the slow and the fast corner together (``CORNERS``) to a margin of
0.1 ns, because the SRAM data inputs need a hold time of up to 1.04 ns at the slow corner.

``scan_en`` reaches the 4,607 scan enables through a buffer tree of 784 cells with a fanout of 8 at
most. Its worst slew at an enable is 0.72 ns at the slow corner, against the library limit of 2.5 ns.

Routing
-------

Signals are routed on Metal2 to Metal5. The routing tracks lie on the cell grid, 0.48 um apart in x (the
site width) and 0.42 um apart in y (a ninth of the row height), which are also the pitches of the
technology LEF. The pins on the east and west edges follow the horizontal tracks.

The SRAMs block Metal1 to Metal4 over their whole area, so every wire between band A and band B must pass
one of the three gaps beside the SRAM stack. Together the gaps are 120.16 um wide, which gives 250 vertical
tracks on Metal2 and as many on Metal4. In the placed partition 440 nets cross the middle of the stack.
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
pins that have a load. The partition's abstract has no antenna values, so the top can't see the gates
behind an input, and the diode covers the top's wire that lands on the pin. Antennas inside the partition
are repaired after global routing and again after detailed routing.

After detailed routing the flow extracts the routed wires and repairs slew and capacitance once more, then
routes again only the nets whose pins changed. The estimates before routing miss some long nets into
SRAM data pins and some port buffers that the placer left far from their port, and the extraction at
sign-off (maximum RC at the slow corner) reads them slower still. This repair therefore aims 40 % inside
the slew limit and 20 % inside the capacitance limit. In the final run it added 67 buffers on 52 nets.
The rows are then filled with plain fill cells, because decap cells break the kit's Metal1 spacing rule
(M1.b).

The SRAM views in the flow are run-time copies in which the read data pins' capacitance limit is given in
the library's unit. The kit's files give it as 6.4e-14 in a library whose unit is the picofarad, and the
timer would hold every read data pin to 0.064 aF. The copies give 0.064 pF, the end of the pins' own
tables, which is also what sign-off reads.

Results after routing
---------------------

The table gives the partition at each stage of the final run. Setup is timed at the slow corner and hold at
the fast corner, with estimated wires before detailed routing and extracted wires after it.

==============  ==========  ===========  ==========  ==========  ===========  ===========
Stage           Setup WNS   Setup TNS    Hold WNS    Overflow    DRC markers  Utilization
==============  ==========  ===========  ==========  ==========  ===========  ===========
Clock tree      +0.188 ns   0            +0.094 ns   not run     not run      59.6 %
Global route    +0.114 ns   0            +0.100 ns   8 tracks    not run      60.0 %
Detailed route  +0.242 ns   0            +0.052 ns   not run     0            60.0 %
Sign-off        +0.205 ns   0            +0.034 ns   not run     0            60.0 %
==============  ==========  ===========  ==========  ==========  ===========  ===========

The sign-off row comes from the sign-off checks of slack, electrical limits and routing, which all pass.
The global router leaves an overflow of 8 tracks at the mouths of the gaps, where the detailed router
finds free tracks. The routed netlist with ``scan_en`` held at 0 is equal to the RTL.
