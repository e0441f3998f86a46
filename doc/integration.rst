Kernite-SDF integration notes
=============================

Kernite-SDF is delivered as one hard macro, ``sdf_top``. It holds the four partitions ``u_part0`` (west) to
``u_part3`` (east), the top's own logic at the east end and 16 SRAMs, and it takes ``core_clk`` at 8.51 ns
and ``ring_clk`` at 40 ns. This page tells the chip team what the macro expects around it. The ports and
registers are in the interface page (Kernite-SDF interface) and the constraints behind the budgets in the
timing page (Kernite-SDF timing constraints).

Every figure below comes from the release 1.1 layouts (commit ebfe69a), and each names the run that gave
it. One uninterrupted ``make signoff`` from a clean checkout of that commit gave SIGNOFF PASS at both levels,
and every own check of the project passed on the same layouts.

Outline and pins
----------------

The abstract (``sdf_top.lef``) gives a block of 7,524.00 x 835.98 um. The block ports sit on the south edge,
every other signal on the east edge, and the supplies at both ends of the TopMetal2 straps on the west and
east edges. The north edge carries nothing.

=========  ===========================  =====  =============================================================
Edge       Layer                        Pins   Content
=========  ===========================  =====  =============================================================
South      Metal2 (328), Metal4 (320)   648    ``blk0`` to ``blk7``, 81 pins each, layers alternating
East       Metal3                       94     ring, clocks, resets, mode, scan and singles ports
West       TopMetal2                    42     21 VDD and 21 VSS strap ends
East       TopMetal2                    42     21 VDD and 21 VSS strap ends
=========  ===========================  =====  =============================================================

Every signal pin is 0.20 um wide and 0.72 um deep. The east pins stand 3.84 um apart. From north to south
they are ``ring_in_data`` (y = 596.64 um), ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``,
``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0..8]``,
``scan_out[0..8]``, ``core_clk`` (y = 492.96 um), ``singles_ready``, ``singles_valid`` and
``singles_data[0..63]`` (down to y = 239.52 um). The block ports lie in the order ``valid``, ``amp[47:0]``,
``time[31:0]`` from west to east, 9.66 um apart and 9.24 um at every seventh bit, each block under its own
column.

=========  ===========  ======================
Port       Partition    x range of pins (um)
=========  ===========  ======================
``blk0``   ``u_part0``  63.42 to 831.18
``blk1``   ``u_part0``  907.62 to 1,675.80
``blk2``   ``u_part1``  1,782.06 to 2,549.82
``blk3``   ``u_part1``  2,626.26 to 3,394.44
``blk4``   ``u_part2``  3,500.70 to 4,268.46
``blk5``   ``u_part2``  4,344.90 to 5,113.08
``blk6``   ``u_part3``  5,219.34 to 5,987.10
``blk7``   ``u_part3``  6,063.54 to 6,831.72
=========  ===========  ======================

Obstructions
~~~~~~~~~~~~

The abstract of the macro, ``sdf_top.lef``, blocks the whole outline on every layer that the layout uses,
Metal1 to TopMetal2, with one rectangle per layer. Only the pins are open, on the edges and, for the
supplies, on TopMetal2. A chip router therefore takes no track over the macro, whose timing, DRC and
crosstalk were never judged with chip wires above it. ``make test-abstract-obstructions`` in ``make signoff``
checks that each of the seven layers is blocked over the whole outline, and it fails on the detailed
abstract of release 1.1.

The partition's abstract, ``sdf_part.lef``, is a detailed one, because the top routes TopMetal1 between the
partition's supply pins. It obstructs the partition's shapes with their spacing, and the same check holds
TopMetal1 open in it. It is part of the hand-off set for the top's own views and is not a macro of the chip.

Clocks
------

Both clocks enter once on the east edge, are asynchronous to each other and may come from unrelated
sources. Inside the macro ``core_clk`` reaches the partitions through the slot ladder, which balances them
against the top's own registers, and ``ring_clk`` passes the partitions in series.

The insertion delay from the macro's clock pin to its registers was read from the flat design of both
levels, each with its sign-off extraction at the corner, by ``make clock-report`` on the release 1.1
layouts. The flat design was not read at the typical corner on these layouts. Insertion is taken midway
between the early and late arrival, so the 5% derates cancel.

==================================  ==================  ==================  ==================
Figure (ns)                         Slow                Typical             Fast
==================================  ==================  ==================  ==================
``core_clk``, all registers         4.290 to 5.154      not measured        1.775 to 2.074
``core_clk``, level means           4.608 to 4.661      not measured        1.875 to 1.966
``core_clk``, top's own registers   4.652               not measured        1.875
``ring_clk``, top's own registers   1.461               not measured        0.602
``ring_clk``, ``u_part3``           1.404               not measured        0.586
``ring_clk``, ``u_part0``           3.268               not measured        1.372
==================================  ==================  ==================  ==================

The top's sign-off of the same layouts gives nearly the same mean arrival at the top's own registers
(4.656, 2.878 and 1.879 ns for ``core_clk`` at the slow, typical and fast corner, 1.461, 0.911 and
0.602 ns for ``ring_clk``).

The port budgets below count from the mean arrival at the top's own registers, not from the clock pin.
The chip's registers that drive the block ports and the ``singles_ready`` input, and those that take the
singles port, must therefore see ``core_clk`` about as late as the macro's registers do, so the chip's
tree must balance the macro's ``core_clk`` pin as a sink with its own insertion. The Liberty views give
that insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clock pins (4.24 to
5.11 ns at the slow corner for a sharp edge on ``core_clk``). As an example, at the slow corner
``sdf_top_slow.lib`` asks the block port data to stay stable 3.1 to 3.7 ns after the ``core_clk`` edge at
the pin, and lets it arrive 0.5 to 2.9 ns after that edge, depending on the pin, for sharp edges. A
register of the chip clocked at the pin's own edge could not hold that long. The singles outputs change
5.06 to 5.44 ns after the edge at the pin in the same view.

``ring_clk`` needs no balance of the same kind, because its ports have 20 ns budgets. Each partition sees
the ring clock one feedthrough after its east neighbour, 0.622 ns at the slow corner and 0.262 ns at the
fast corner, which the ring budgets allow up to 2.0 ns.

Supplies and power
------------------

The top's grid is fed at both ends of every TopMetal2 strap, and the supply pins are the strap ends. The
settings are those of the top's flow (``TOP_STRAP_WIDTH``, ``TOP_STRAP_SPACING`` and ``TOP_STRAP_PITCH``),
and the abstract and the final DEF carry exactly these pins:

===============================  ===================================================================
Item                             Value
===============================  ===================================================================
Layer                            TopMetal2
Straps                           21 VDD and 21 VSS, from the west to the east die edge
Strap width                      12.00 um, VDD and VSS 7.50 um apart
Pitch                            39.00 um for each net
Pins                             10.00 um long pieces at both ends, 42 for each net, 84 in all
VDD pins, y                      16.02 to 28.02 um, then every 39 um, up to 796.02 to 808.02 um
VSS pins, y                      35.52 to 47.52 um, then every 39 um, up to 815.52 to 827.52 um
===============================  ===================================================================

The chip's grid must reach every one of the 84 pins. Sign-off's IR analysis fed the macro at all of them
at once.

The workload power comes from sign-off's power run, whose activity is that of the bench's workload run in
mode ``func`` over its steady window (203.1 to 237.9 us of the run), in which every block carries one event
every eight cycles, the specified load. Each level is read from its final DEF with its own extraction at
the corner, and the design counts the top's own cells and four partitions (``make power-corners``, release
1.2 layouts):

=========================  ==========  ==========  ==========
Power (mW)                 Slow        Typical     Fast
=========================  ==========  ==========  ==========
``sdf_top``, own cells     4.832       5.726       6.955
``sdf_part``, each         9.993       11.860      14.576
Macro                      44.80       53.17       65.26
=========================  ==========  ==========  ==========

Of a partition's power, the spare cells draw 0.038 mW and the decap's leakage 0.025 mW at the typical
corner. At the fast corner the macro's leakage is 0.472 mW against 0.064 mW in release 1.1, about what the
decap's gate leakage gives there (0.43 mW for the design, estimated from the kit's models). Over the whole bench run,
which is mostly register loading with the pipeline idle, release 1.1 drew 23.54 mW at the typical corner;
that figure is not comparable with the window's.

The slow corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C and the fast corner 1.32 V and
-40 C. The typical figures equal those of the sign-off of both levels. At 1.2 V the macro draws 44.3 mA
on each rail at the window. The table gives the current into each strap end, from the top's IR report
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) at the typical corner, as ``make current-density``
sums it, with the strap centre for the largest.

=====  =============  =============  ============================  ==================
Net    West edge      East edge      Per strap end                 Largest
=====  =============  =============  ============================  ==================
VDD    22.92 mA       21.38 mA       0.58 to 3.35 mA, mean 1.05    west, y = 412.02 um
VSS    23.05 mA       21.25 mA       0.55 to 3.73 mA, mean 1.05    west, y = 431.52 um
=====  =============  =============  ============================  ==================

The straps near the middle of the die height carry the most. Their current density is in section Current density.

IR drop budget
~~~~~~~~~~~~~~

The specification allows 3% of the supply per rail from the chip's supply to the cells. The macro's own
share has two parts, the drop inside a partition, fed at the points where the top's TopMetal2 straps cross
its TopMetal1 pins (483 points per net), and the drop of the top's grid, fed at the strap ends, with each
partition loaded at its own power. Both are static figures of the sign-off of the release 1.2 layouts, at
the window's typical power above.

=====  ======================  ======================  ===================  ======================
Rail   Partition               Top grid                Macro, at most       Left for the chip
=====  ======================  ======================  ===================  ======================
VDD    0.053 % (0.634 mV)      0.173 % (2.08 mV)       0.226 % (2.71 mV)    2.77 % (33.3 mV)
VSS    0.045 % (0.540 mV)      0.146 % (1.75 mV)       0.191 % (2.29 mV)    2.81 % (33.7 mV)
=====  ======================  ======================  ===================  ======================

The two parts are added as if their worst points coincided, which they do not (the partition's worst
points lie inside ``u_part0`` to ``u_part3`` near their east edge, the top's at the east edge of the top
region), so the macro's share is an upper bound. A static drop scales with the current, so a workload with
twice the power leaves about 2.55 % for the chip. The drop was not analysed at the fast corner, where the
macro draws 65.26 mW at the window.

Current density
~~~~~~~~~~~~~~~

Every supply segment and via of both levels is within the kit's average DC current limit at the
workload's steady window, and the worst reaches 12.1 % of its limit, on a Metal1 rail in the top region.
The method and the limits of each layer are in the top-level floorplan (section Current density). The
currents are those of sign-off's static IR analysis of the release 1.2 layouts at the typical corner, in
which a partition draws 11.860 mW and the top loads each partition with that power (53.17 mW for the
macro, 44.3 mA on each rail). For each layer the table gives the worse of the two nets, density in mA/um
of width on a metal and mA per cut on a via layer:

============  ============  ==============================  =========  =============  ==========  ======
Level         Layer         Worst segment or via (um)       Current    Width or cuts  Density     Share
============  ============  ==============================  =========  =============  ==========  ======
``sdf_part``  Metal1        VDD, (853.95, 650.16)           0.038 mA   0.44 um        0.0874      8.7 %
              Via1 to Via4  VDD, (1687.80, 650.16)          0.035 mA   5 cuts         0.0069      1.7 %
              Metal4        VDD, (414.17, 447.21)           0.018 mA   2.81 um        0.0065      0.3 %
              Metal5        VDD, (251.40, 556.00)           0.016 mA   2.00 um        0.0080      0.4 %
              TopVia1       VDD, (1687.80, 650.16)          0.035 mA   2 cuts         0.0172      1.2 %
              TopMetal1     VDD, (1687.80, 635.04)          0.034 mA   2.20 um        0.0156      0.1 %
``sdf_top``   Metal1        VDD, (6954.53, 657.72)          0.053 mA   0.44 um        0.1213      12.1 %
              Via1 to Via4  VDD, (6962.40, 657.72)          0.037 mA   5 cuts         0.0073      1.8 %
              TopVia1       VDD, (6962.40, 657.72)          0.037 mA   2 cuts         0.0183      1.3 %
              TopMetal1     VSS, (38.56, 421.87)            2.008 mA   2.20 um        0.9127      6.1 %
              TopVia2       VSS, (38.56, 431.52)            1.375 mA   6 cuts         0.2291      2.3 %
              TopMetal2     VSS, (15.00, 431.52)            3.760 mA   12.00 um       0.3133      2.0 %
============  ============  ==============================  =========  =============  ==========  ======

A via's density is per cut. The rails and their via stacks are the tightest layers at both levels, and
their worst segments sit next to a stack, where the rail gathers the current of its cells. If the kit's
via figures were read per square micron of cut instead of per cut, the worst Via1 to Via4 stack would stand
at about 51 % of its limit, and TopVia1 and TopVia2 at 7 % and 3 %.

The top's analysis loads each supply pin of a partition at the pin's centre, at about y = 422 um, and not at
the 483 crossings through which a partition draws its current in the chip. The current of a partition
therefore runs along its pins to mid-height, which gives the TopMetal1 worst on a pin of ``u_part0`` beside
the TopMetal2 strap with the largest feed, and the straps near the middle of the die height carry more than
they will in the chip. Both figures are pessimistic.

The chip feeds the macro at both ends of its TopMetal2 straps. The current out of each strap end at the
workload's steady window is:

=================  =========  =========  =================  =========  =========
VDD strap, y (um)  West (mA)  East (mA)  VSS strap, y (um)  West (mA)  East (mA)
=================  =========  =========  =================  =========  =========
22.02              0.58       0.80       41.52              0.59       0.84
61.02              0.58       0.82       80.52              0.58       0.85
100.02             0.59       0.85       119.52             0.60       0.88
139.02             0.62       0.88       158.52             0.63       0.90
178.02             0.66       0.91       197.52             0.68       0.93
217.02             0.72       0.96       236.52             0.76       0.99
256.02             0.83       1.03       275.52             0.91       1.08
295.02             1.02       1.12       314.52             1.17       1.17
334.02             1.37       1.22       353.52             1.66       1.27
373.02             2.03       1.32       392.52             2.65       1.35
412.02             3.35       1.38       431.52             3.73       1.37
451.02             2.76       1.34       470.52             2.17       1.29
490.02             1.74       1.25       509.52             1.42       1.19
529.02             1.22       1.14       548.52             1.04       1.09
568.02             0.94       1.06       587.52             0.83       1.01
607.02             0.79       0.99       626.52             0.71       0.94
646.02             0.70       0.94       665.52             0.64       0.89
685.02             0.64       0.89       704.52             0.60       0.85
724.02             0.61       0.85       743.52             0.57       0.81
763.02             0.59       0.83       782.52             0.56       0.78
802.02             0.58       0.82       821.52             0.55       0.76
=================  =========  =========  =================  =========  =========

The strap ends carry 22.92 mA (VDD) and 23.05 mA (VSS) at the west edge and 21.38 mA and 21.25 mA at the
east edge, 1.05 mA per strap end on average. The middle straps take the most because of the loading at
mid-height described above. Even so, the largest end current, 3.76 mA, uses 2.0 % of a strap's 192 mA.

Inside a partition, each TopMetal1 strap takes its current from the 21 TopMetal2 straps that cross it and
hands it down the rail stacks. The current that each strap delivered at the workload's steady window in
the release 1.1 layouts (11.658 mW) is below. The release 1.2 partition draws 1.7 % more, and ``make
current-density`` writes its own strap table for every build (``build/current_density/sdf_part.txt``).

=================  ============  =================  ============
VDD strap, x (um)  Current (mA)  VSS strap, x (um)  Current (mA)
=================  ============  =================  ============
24.60              0.088         18.40              0.082
100.20             0.280         94.00              0.272
175.80             0.360         169.60             0.349
251.40             0.420         245.20             0.416
327.00             0.470         320.80             0.471
402.60             0.521         396.40             0.517
478.20             0.532         472.00             0.526
553.80             0.476         547.60             0.485
629.40             0.435         623.20             0.440
705.00             0.412         698.80             0.416
780.60             0.433         774.40             0.430
856.20             0.515         850.00             0.513
931.80             0.486         925.60             0.483
1007.40            0.466         1001.20            0.463
1083.00            0.457         1076.80            0.455
1158.60            0.484         1152.40            0.481
1234.20            0.533         1228.00            0.530
1309.80            0.518         1303.60            0.516
1385.40            0.483         1379.20            0.493
1461.00            0.440         1454.80            0.448
1536.60            0.401         1530.40            0.403
1612.20            0.331         1606.00            0.340
1687.80            0.174         1681.60            0.184
=================  ============  =================  ============

Since every strap is fed at 21 points, no segment of it carries more than 0.037 mA (0.1 % of its limit).
The outer straps, which serve only one side, carry the least.

Port budgets at the macro's pins
--------------------------------

The chip must meet these budgets at the macro's pins. Each counts from the mean clock arrival at the top's
own registers (section Clocks). The budgets were closed with every input driven by ``sg13g2_buf_2`` and
every output loaded with 20 fF, and an input delay is the time from that clock to the data at the pin.
"Both" means that a budget holds in ``func`` and in ``shift``.

======================================  ========  =====  ================  ================
Ports                                   Clock     Mode   Input min, max    Output min, max
======================================  ========  =====  ================  ================
``blkN_valid``, ``_amp``, ``_time``     core_clk  both   0.0, 3.0 ns
``singles_ready``                       core_clk  both   0.0, 3.4 ns
``singles_valid``, ``singles_data``     core_clk  both                     0.0, 3.4 ns
``ring_in_data``, ``ring_in_frame``     ring_clk  both   0.0, 20 ns
``ring_out_data``, ``ring_out_frame``   ring_clk  both                     0.0, 20 ns
``scan_in[7:0]``                        core_clk  shift  0.0, 20 ns
``scan_in[8]``                          ring_clk  shift  0.0, 20 ns
``scan_out[7:0]``                       core_clk  shift                    0.0, 20 ns
``scan_out[7:0]``                       core_clk  func                     0.0, 1.0 ns
``scan_out[8]``                         ring_clk  both                     0.0, 20 ns
======================================  ========  =====  ================  ================

In ``func`` the scan inputs must be held low, and ``scan_out`` is only timed so that it keeps a hold check,
since the tester does not read it. ``core_rst_n`` and ``ring_rst_n`` are asynchronous and carry no budget.
Inside the macro they reach every synchronizer within one core period. ``test_mode`` and ``scan_en`` are
static.

Every input but the two clocks meets one ``sg13g2_buf_1``. The slow view gives 2.8 to 3.1 fF on a block
port, 9.3 fF on ``core_clk``, 17.3 fF on ``ring_clk``, 29.5 fF on ``singles_ready``, 2.6 fF on
``ring_in_data`` and 43 to 69 fF on the scan inputs. Every output is driven by an ``sg13g2_buf_1`` and may
carry 0.3 pF at most, the chip's wire included. In the top's sign-off of the release 1.1 layouts the
singles outputs had 3.90 ns of output setup slack at the slow corner and 0.152 ns of output hold slack at
the fast corner, and the inputs 0.097 ns of hold slack at the fast corner (``singles_ready``).

South edge and the converter macros
-----------------------------------

One row of cells runs along the south edge inside the macro, from y = 3.78 to 7.56 um over the whole
width. It holds the 648 block port buffers (``sg13g2_buf_1``), each fixed within one site of its pin, and an
antenna diode beside each buffer on its partition side. The 3.78 um between the die edge and the row carry
only the wires from the pins to their buffers. The chip therefore needs no buffer of its own at the block
ports, and the ADC and TDC macros can stand just below the south edge, with only the room that their own
wires to these pins need.

Each block's 81 pins lie within a window of 767.76 um under its column. The windows leave 76.44 um
between the two blocks of a partition and 106.26 um between partitions, and the south edge has no pins
east of x = 6,831.72 um, under the top region. The chip's wires reach each pin from the south on its own
layer, Metal2 or Metal4. The abstract gives each block port the gate area of its buffer and no diffusion
area, because the diodes sit behind the buffers, so a long chip wire into a block port needs protection of
its own.

Resets and bring-up
-------------------

Both resets are asynchronous and active low. Each must be held low for at least 4 ring cycles (160 ns)
with both clocks running, and they can be asserted and released in any order. ``singles_valid`` and the
SRAM controls fall at a core edge within three cycles of the fall of ``core_rst_n``. After ``core_rst_n``
rises, events on the first two core edges are ignored. A frame that starts at least 4 ring cycles after
``ring_rst_n`` rises is always answered. The reset simulations from an unknown state (``make reset-x-rtl
reset-x-part reset-x-top`` in ``make signoff`` at commit ebfe69a) found every control output known at every
clock edge of the 500 core cycles after the release, on the RTL and on the final netlists of release 1.1.

A typical start releases both resets, waits 4 ring cycles and loads each partition over the ring:

1. Write the baselines of each block (``BASE0_A`` to ``BASE1_D``).
2. Write ``SRAM_ADDR`` with the block, the SRAM and word 0, then for each of the 512 flood map words write
   ``SRAM_WDATA`` (0x10 to 0x13) and ``SRAM_CMD`` = 1. The word address increments by itself.
3. Load the 64 table words the same way with ``SRAM_ADDR`` [9] set.
4. Read ``STATUS`` of each node and check that ``LOST`` is clear. If it is set, a core reset cut an access,
   and the load must be repeated.
5. Set the epoch shift in the top's ``EPOCH`` register to suit the timestamp rate.

Each frame returns on ``ring_out_*`` 46 ring cycles after it was sent. The maps survive a core reset, so a
core reset needs no reload, and a ring reset leaves the core registers alone.

Scan
----

Shift runs with ``test_mode`` and ``scan_en`` high, both clocks at 40 ns, and both resets held high, since
``test_mode`` bypasses every reset synchronizer. ``scan_en`` opens every clock gate. Chains 0 to 7 hold
``core_clk`` registers and chain 8 ``ring_clk`` registers. Each chain runs from ``scan_in[k]`` through the
top's own registers on its return path and all four partitions to ``scan_out[k]``.

==========  ========  ==============  =============
Chains      Clock     Top registers   Whole chain
==========  ========  ==============  =============
0, 2, 5     core_clk  459             2,719
1, 3, 4, 6  core_clk  460             2,720
7           core_clk  460             2,712
8           ring_clk  75              431
==========  ========  ==============  =============

The chain lengths are those of the release 1.1 layouts. ``make scan-shift-part`` and ``scan-shift-top`` in
``make signoff`` at commit ebfe69a shifted a marker and a random pattern through every chain of the final
netlists of release 1.1, and each came out after exactly these lengths with no bit wrong.

Capture follows each shift. The tester keeps ``test_mode`` and both resets high and the scan inputs low,
lowers ``scan_en``, and then pulses one clock at a time:

=====================  ========================================================  ==========================
Step                   Pins                                                      When
=====================  ========================================================  ==========================
end of shift           both clocks low, ``scan_en`` falls                        after the last shift edge
core capture           ``core_clk`` pulses once, or twice 8.51 ns apart, with    40 ns or more later
                       ``ring_clk`` low
ring capture           ``ring_clk`` pulses once, with ``core_clk`` low           40 ns or more after the
                                                                                 last ``core_clk`` pulse
shift out              ``scan_en`` rises, and shifting starts again              40 ns or more later
=====================  ========================================================  ==========================

Either capture step may be left out, but both clocks must never pulse on one tester edge. ``ring_clk``
reaches the ring ports' registers more than a nanosecond before ``core_clk`` reaches the core side of the
same crossings, so hold there would fail by up to 1.19 ns at the fast corner and 2.92 ns at the slow
corner (run record "Capture timing"). ``test_mode`` holds the memory enable of every SRAM low, so patterns
neither read nor write the SRAMs, and their read data keeps its last word. After power-up, or with no
functional read since, that word is unknown, so the registers that take SRAM read data (the flood map and
table data registers of each block) capture an unknown value, and the patterns must mask them. The
spare flip-flops are held cleared while ``scan_en`` is low and capture 0. The functional inputs must meet
their ``func`` budgets (section Port budgets at the macro's pins) around each pulse.

The hand-off set holds the constraints of mode ``capture`` for both levels (``sdf_top_capture.sdc`` and
``sdf_part_capture.sdc``), and ``make capture-timing`` times that mode flat on the final layouts of both
levels. On the release 1.1 layouts capture met setup by 0.302 ns at the slow corner and hold by 0.066 ns at
the fast corner, against 0.302 ns and 0.062 ns in ``func``. No fault coverage was measured.

Lane latency
------------

The lane latency test (``make lane-latency lane-latency-netlist``) sends one event into block 0 of each
partition and counts the core cycles from the word on that partition's own lane output to the word on
``singles_data``. The specification bounds it at 8 cycles. ``make signoff`` at commit ebfe69a ran it on the
RTL and on the final netlists of both levels of release 1.1, which give the same cycles as release 1.0.

======  ===========  ==================  ==================  =====
Lane    Partition    RTL (cycles)        Final netlists      Bound
======  ===========  ==================  ==================  =====
0       ``u_part0``  7                   7                   8
1       ``u_part1``  6                   6                   8
2       ``u_part2``  5                   5                   8
3       ``u_part3``  4                   4                   8
======  ===========  ==================  ==================  =====

The netlists run without cell delays, so the test checks their cycle counts, not their timing. Lane 0
passes the stations of ``u_part1`` to ``u_part3``, the lane buffer, the merge head, the feeder's check
register and its output register, as the specification's table (Kernite-SDF specification, section Lane
latency) counts them.

Views
-----

``make handoff`` writes the hand-off set into build/handoff from the final layouts, the views and the
corner extractions, and ``make signoff`` at commit ebfe69a wrote it from the release 1.1 layouts. Each Liberty view is written in a session with only its own corner's libraries and
its own extraction loaded, and without the constraints' driving cells.

============================================  ================================================================
File                                          Content
============================================  ================================================================
``sdf_top.gds``                               final layout, with the partition's GDS merged into all four
                                              instances
``sdf_top.lef``                               abstract of the macro
``sdf_top.v``                                 final netlist, the partitions as instances of ``sdf_part``
``sdf_top_slow.lib``                          timing view at slow_1p08V_125C, maximum RC
``sdf_top_typ.lib``                           timing view at typ_1p20V_25C, nominal RC
``sdf_top_fast.lib``                          timing view at fast_1p32V_m40C, minimum RC
``sdf_top_maxrc.spef``                        extraction for the slow corner, maximum RC
``sdf_top_nomrc.spef``                        extraction for the typical corner, nominal RC
``sdf_top_minrc.spef``                        extraction for the fast corner, minimum RC
``sdf_top_func.sdc``, ``sdf_top_shift.sdc``,  constraints of each mode, as read on the final layout
``sdf_top_capture.sdc``
``sdf_part.*``, ``sdf_part_*``                the same twelve files for the partition
``SHA256SUMS``                                checksums of the files above
============================================  ================================================================

The SRAMs' own fast Liberty files are characterized at -55 C, while the cells' fast corner is at -40 C. The
flow pairs the two.

Note that the written constraints of each mode carry the reference pins that ``at_mean_arrival`` chose at
the slow corner with the maximum-RC extraction (``u_lane3.g_entry[4].word[36]$_DFF_P_/CLK`` for
``core_clk`` and ``u_ring.u_port.frame_line[4]$_DFF_PP0_/CLK`` for ``ring_clk``). Sign-off reads the committed
constraints at each corner instead, and there ``at_mean_arrival`` picks its reference at that corner (in
flat timing the reference moves to ``u_lane3.g_entry[1].word[0]`` and ``u_ring.u_port.frame_line[0]`` at
the fast corner). A
chip-level run with the written files at the typical or fast corner therefore counts the budgets from
another register than sign-off did. Both lie near the mean of the top's own registers, whose ``core_clk``
arrivals spread over 0.082 ns at the slow corner and 0.038 ns at the fast corner in the flat design of
the release 1.1 layouts. The written files also
hold the constraints' driving cells and loads, and case analysis on the partitions' pins, which only
matter when the macro is timed from its own netlist.

The netlists leave out the antenna diodes that the extractions hold (919 at the top and 396 in each
partition in release 1.1), so a netlist and its SPEF do not name the same instances. Flat timing writes
the netlists again from the final DEFs for that reason. The checksums identify one build only. In
release 1.0 the set of ``make signoff`` at commit 9b95e62 and the working build's set differed in the date
fields of the GDS and SPEF headers and agreed in everything else.

Release 1.3
-----------

Release 1.3 is a metal-only ECO of the release 1.2 macro (Kernite-SDF ECO). Only the coincidence feeder's
behaviour at a change of the epoch shift S differs (Kernite-SDF interface, section Changes of S). The
outline, pins, abstract, partitions and every cell and its place are those of release 1.2, and only the
drawn Metal1 to Metal4 and Via1 to Via3 of the top differ, near the feeder at the east end. A chip that
was laid out with the release 1.2 macro takes release 1.3 with new masks for those layers alone.

What a receiver of the singles stream sees:

- After a change of S, the first single compared at the new S is the rebase single, and its marker comes
  ahead of it while markers are enabled. The receiver's rule (nearest value to the last marker's extended
  epoch whose low six bits equal the tag) then holds across the change, which it did not in release 1.2.
- A change of S costs the port three output cycles against a fixed S, two more than release 1.2. The
  sustained throughput at a fixed S is unchanged.
- With markers disabled across a change, the rebase marker is owed and comes ahead of the first single after
  the enable is set again.
- No word carries S. A receiver that needs the extended epoch's wrap count takes S from its own writes.
  S must lie between 4 and 26 for the rule to hold.

``make handoff`` writes the release 1.3 top beside release 1.2's, under names that start with
``sdf_top_eco``:

============================================  ================================================================
File                                          Content
============================================  ================================================================
``sdf_top_eco.gds``                           final layout of the ECO, partitions merged as in release 1.2
``sdf_top_eco.v``                             final netlist of the ECO
``sdf_top_eco_slow.lib``, ``_typ``,           timing views of the ECO at the three corners
``_fast``
``sdf_top_eco_maxrc.spef``, ``_nomrc``,       extractions of the ECO at the three RC corners
``_minrc``
``sdf_top_eco_func.sdc``, ``_shift``,         constraints of each mode, as read on the ECO's layout
``_capture``
============================================  ================================================================

The ECO's abstract is checked equal to release 1.2's ``sdf_top.lef`` when the views are written, so the set
has one LEF for both. The ECO's Liberty views keep the library and cell name ``sdf_top``, so a chip-level
run loads one release or the other, never both. The partition's files are release 1.2's, unchanged.

Release 1.4
-----------

Release 1.4 is withdrawn in favour of release 1.4.1 (section Release 1.4.1), and this section describes it
as it was handed off. Release 1.4 is the release 1.3 macro with its partition laid out again (Kernite-SDF
partition floorplan, section Release 1.4). The RTL, the behaviour at the ports, the outline, the pins, the abstract and the top's
own layout are those of release 1.3. The partition's spare flip-flops no longer sit in the balance of its
clock tree, which was the cause of the partition's power miss in release 1.2, and each partition holds 22
spare sets in place of 18. At the workload's steady window and the typical corner a partition draws
11.677 mW and the macro 52.430 mW, against the release 1.2 figures of section Supplies and power. The IR
drop and current density of that section are release 1.2's as well. In release 1.4 the static IR drop is
0.043 % (0.516 mV) in the partition and 0.173 % (2.072 mV) in the top with it, and the worst current
density is 7.47 % of the limit in the partition and 12.09 % in the top.

Release 1.3 changed only the top's metal. Release 1.4 places the partitions' cells anew, so inside the four
partition outlines every layer of the macro's GDS changes, base layers included. The top's own shapes, those
over the partitions included, are equal on all layers. The macro's abstract, its netlist (the partitions as
instances of ``sdf_part``) and its constraints do not change, and release 1.3's ``sdf_top.lef``,
``sdf_top_eco.v`` and ``sdf_top_eco_*.sdc`` serve, so the chip's netlist, placement and routing stay. The macro's GDS is not all that changes, though. The partition's netlist and timing views are new,
the clock tree paths of the macro's timing views move, and the scan chains change in length and order. A
chip team that takes release 1.4 in place of release 1.3 therefore:

1. replaces the partition's GDS, netlist and Liberty views with ``sdf_part_14.gds``, ``sdf_part_14.v`` and
   ``sdf_part_14_*.lib``,
2. merges the macro's GDS again with the new partition, or takes ``sdf_top_14.gds``, in which it is merged
   already,
3. takes the macro's new Liberty views ``sdf_top_14_*.lib``,
4. writes the scan chain description again and regenerates the patterns (see the chains below),
5. runs the chip's timing, DRC and LVS again.

``make handoff`` writes these files beside those of the earlier releases:

==================================================  ==========================================================
File                                                Content
==================================================  ==========================================================
``sdf_top_14.gds``                                  the release 1.3 top streamed again with the release 1.4
                                                    partition merged into all four instances (``make
                                                    gds-top-14``)
``sdf_top_14_slow.lib``, ``_typ``, ``_fast``        timing views of the macro, which time the partitions
                                                    through their release 1.4 views. The abstract written
                                                    with them is checked equal to release 1.3's.
``sdf_top_14_maxrc.spef``, ``_nomrc``, ``_minrc``   extractions of the top, whose wires are release 1.3's
``sdf_part_14.gds``, ``sdf_part_14.v``              final layout and netlist of the release 1.4 partition
``sdf_part_14.lef``                                 abstract of the partition, equal to release 1.2's in
                                                    size, pins and TopMetal1 and TopMetal2 obstructions. The
                                                    lower layers' obstructions and the antenna data follow
                                                    the new layout.
``sdf_part_14_slow.lib``, ``_typ``, ``_fast``       timing views of the partition
``sdf_part_14_maxrc.spef``, ``_nomrc``, ``_minrc``  extractions of the partition
==================================================  ==========================================================

The Liberty views keep the cell names ``sdf_top`` and ``sdf_part``, so a chip-level run loads one release
or the other, never both.

Each of the runs below shows part of what makes the release 1.4 macro a drop-in replacement, and none
shows all of it:

=====================================  ======================================================================
Run                                    What it shows
=====================================  ======================================================================
sign-off of ``sdf_top_14``             The top's DEF, written again with the merged GDS, equals release
                                       1.3's on all thirteen mask layers and in its placement, ports, pins
                                       and outline, with no cell added, removed, resized or moved. The top
                                       is timed through the partitions' release 1.4 views, and DRC and LVS
                                       read the merged GDS. Its bench runs the partitions as RTL.
sign-off of ``sdf_part_14``            the partition on its own, with timing in both modes at three
                                       corners, the electrical limits, equivalence of its netlist with
                                       the RTL, DRC, LVS, the grid and static IR drop
``make gds-compare-14``                by XOR, the top's own shapes equal release 1.3's on every layer, the
                                       ``sdf_part`` cell equals the release 1.4 partition's GDS, and the
                                       four instances stand as in release 1.3
``make lef-compare-14``                the partition abstract's size, pins and TopMetal1 and TopMetal2
                                       obstructions equal release 1.2's. The antenna data are left out
                                       (Kernite-SDF partition floorplan, section Release 1.4, Partition
                                       edge).
``make r14-flat-timing``               timing across the partition edges in the flat design at the slow
                                       and fast corners, which sign-off does not judge
``make r14-capture-timing``            the same in mode ``capture``
``make r14-clock-report``              the neighbour offsets of the flat design
``make r14-scan-shift-part``           scan shift through all nine chains on the partition's netlist
``make r14-scan-shift-top``            scan shift through all nine chains on the netlists of both levels
=====================================  ======================================================================

The top's ladder stays as it was trimmed to the release 1.2 partition, so the release 1.4 partition must
hold its mean insertion at ``core_clk`` and its slot chain delays to release 1.2's within the bound that the
partition floorplan gives. The slot chains keep release 1.2's cells and wires. The insertion is later than
the bound allows at both corners, and this is open (Kernite-SDF partition floorplan, section Clock insertion
held). The spread of a partition's arrivals is not bounded either, so the macro's clock tree path arcs can
move by more than that bound. In the first complete layout the clock tree paths of the partition's own
views moved by up to +0.083 ns (maximum, rise) and -0.116 ns (minimum, fall) at the slow corner. In the
macro's release 1.4 slow view, at the smallest input slew, ``core_clk`` has a min_clock_tree_path of
2.463 ns (2.446 ns in release 1.2) and a max_clock_tree_path of 3.178 ns, and ``ring_clk`` a
min_clock_tree_path of 0.735 ns (0.627 ns in release 1.2). The fast views and the views of release 1.3
were not compared.

In each partition every spare set is one run of a scan chain that ends on a lockup latch (Kernite-SDF
specification, section Spare cells, subsection Release 1.4). A latch adds no shift cycle, so a chain's length in shift cycles is
its count of flip-flops, and pattern tools must know the latches as lockup latches, transparent while their
set clock is low. A latch passes its bit on in the low phase of the clock, and shift was signed off at a
50 % duty cycle only, so the tester should shift at that duty cycle. The partitions' chains are given in
the partition floorplan (section Release 1.4, Scan chains and lockup latches), and the macro's chains then
hold:

==========  ========  ========  ========================  ========================
Chains      Clock     Latches   Flip-flops, release 1.4   Flip-flops, release 1.3
==========  ========  ========  ========================  ========================
0 to 6      core_clk  12 each   2,824 or 2,825            2,800 or 2,801
7           core_clk  none      2,721                     2,793
8           ring_clk  4         463                       431
==========  ========  ========  ========================  ========================

The order of the flip-flops along each chain changes too, so a chain description of release 1.3 does not
carry over. In ``capture`` the latches pass the cleared spare flip-flops' 0, and the capture protocol of
section Scan does not change. On the release 1.4 netlists ``make r14-scan-shift-part`` and ``make
r14-scan-shift-top`` both pass, shifting through all nine chains at each level with no bit wrong.

Release 1.4.1
-------------

Release 1.4.1 replaces release 1.4, which is withdrawn. Commit a509e47 still builds release 1.4, and its
records stand, but ``make signoff`` no longer builds it, and a chip team should not take it. Its partition
arrived late by 0.062 ns (slow) and 0.052 ns (fast) at its registers, and at the slow corner the top's
registers then ran 0.070 ns ahead of ``u_part3``'s, beyond the 0.05 ns that the top's clock balance allows.
Release 1.4.1 is release 1.4's partition with another clock root, the cells between the ``core_clk`` pin
and the tree, and with its slot chains brought back to release 1.2's delays, for which it is routed
again (Kernite-SDF partition floorplan, section Release 1.4.1). The RTL, the behaviour at the ports, the
outline, the pins, the landing shapes, the spare sets, the scan chains and the top's own layout are those
of release 1.4. The abstract keeps its size, pins and TopMetal1 and TopMetal2 obstructions, while its
lower layers' obstructions and antenna data follow the new routing, and so do the partition's
extractions and timing views, the clock tree path arcs among them.

A chip team that takes release 1.4.1 does what section Release 1.4 lists, with the files of release 1.4.1:

1. replaces the partition's GDS, netlist and Liberty views with ``sdf_part_141.gds``, ``sdf_part_141.v`` and
   ``sdf_part_141_*.lib``,
2. merges the macro's GDS again with the new partition, or takes ``sdf_top_141.gds``, in which it is merged
   already,
3. takes the macro's new Liberty views ``sdf_top_141_*.lib``,
4. writes the scan chain description again and regenerates the patterns, since the chains changed from
   release 1.3. Against release 1.4 they are the same, flip-flop for flip-flop,
5. runs the chip's timing, DRC and LVS again.

A team that took release 1.4 replaces its ``sdf_part_14.*`` and ``sdf_top_14*`` files in the same way. The
macro's abstract, netlist and constraints stay release 1.3's. ``make handoff`` writes the files of release
1.4.1 beside those of releases 1.2 and 1.3, with the same contents as the release 1.4 files in the table of
section Release 1.4 and the names ``sdf_part_141.*`` and ``sdf_top_141*``, and no longer writes the release
1.4 files.

The sign-off of ``sdf_top_141`` holds the top to release 1.2's top in the way the release 1.3 ECO was held,
with release 1.2's DEF as the start, the placement, ports, pins and outline kept, the masks from Via4 up
unchanged, no cell added, removed, resized or moved, and at most the 73 nets that release 1.3 routed
again. ``make gds-top-141`` then holds the top's DEF to release 1.3's, which covers the wiring below Via4
that the frozen check leaves free. The compare passes a DEF equal byte for byte, or equal but for comment
lines, and the release 1.4.1 top's is equal byte for byte. ``make gds-compare-141`` holds the merged GDS
to release 1.3's own shapes on every layer.

==============================================  =================================================================
Figure                                          Release 1.4.1
==============================================  =================================================================
``core_clk`` insertion against release 1.2      -0.032 ns (slow), +0.013 ns (fast); window -0.053 to +0.037 ns
                                                and -0.041 to +0.016 ns
slot chains against release 1.2                 within 0.0066 ns (slow) and 0.0033 ns (fast), bound 0.014 ns
partition power at the window, typical          11.680 mW (limits 11.721 mW and 11.684 mW)
partition sign-off setup and hold               +0.237 ns (slow), +0.071 ns (fast)
partition IR drop, clock slew at typical        0.044 %, 78 ps
macro power at the window, typical              52.442 mW, the top's own cells 5.721 mW
macro sign-off setup and hold                   +0.376 ns (slow), +0.102 ns (fast)
macro IR drop                                   0.173 %
flat neighbour offsets, ``core_clk``            within 0.045 ns at both corners; the top less ``u_part0``
                                                +0.010 ns (slow) and -0.108 ns (fast)
flat setup and hold                             +0.376 ns (slow), +0.071 ns (fast)
==============================================  =================================================================

Release 1.5
-----------

Release 1.5 mends three faults of the RTL (Kernite-SDF design review, section Release 1.5) and lays both
levels out again. Both blocks of a partition at the ports' peak rate now give one lane word a cycle, and
no event is lost at any burst length. A ring reset alone lets an ``SRAM_CMD`` that a node has taken run
whole, and the core side of every node's crossing changes only at core edges. A core reset keeps the data
of an SRAM write that is already at the macro's pins. The interface page's rules for these cases
(Kernite-SDF interface, section Resets) hold at every node, and every other rule and figure at the ports,
the lane latency and the latency table are unchanged.

The partition and the top are new layouts from the committed RTL, flows and constraints, under the
names of release 1.2 (``sdf_part.*`` and ``sdf_top.*``), and ``make handoff`` writes those files alone.
The outline, the pins and port shapes and the TopMetal1 and TopMetal2 obstructions of both abstracts equal
those of the earlier releases (checked against release 1.4.1's partition and release 1.2's macro
abstracts). Everything inside changed: the netlists, the scan chains and their lengths, the clock trees
and the ladder, the timing views, the extractions and the GDS. A chip team that took an earlier release:

1. replaces every file of the hand-off set, macro and partition, with release 1.5's,
2. writes the scan chain description again from the stitch reports and regenerates the patterns,
3. runs the chip's timing, DRC and LVS again.

Files named ``sdf_top_eco*``, ``sdf_part_141*`` and ``sdf_top_141*`` belong to releases 1.3 and 1.4.1,
which commit 06778ab still builds.

The clock insertion of the release 1.5 macro, read flat by ``make clock-report`` as in section Clocks,
midway between the early and late arrival:

==================================  ==================  ==================
Figure (ns)                         Slow                Fast
==================================  ==================  ==================
``core_clk``, all registers         4.391 to 4.799      1.752 to 1.939
``core_clk``, level means           4.635 to 4.672      1.858 to 1.900
``core_clk``, top's own registers   4.659               1.900
``ring_clk``, top's own registers   1.631               0.688
``ring_clk``, ``u_part3``           1.538               0.633
``ring_clk``, ``u_part0``           3.431               1.424
==================================  ==================  ==================

Each partition sees the ring clock 0.631 ns (slow) and 0.264 ns (fast) after its east neighbour.

==============================================  =================================================================
Figure                                          Release 1.5
==============================================  =================================================================
partition power at the window, typical          11.733 mW (targets 11.721 mW and 11.684 mW, missed)
partition sign-off setup and hold               +0.160 ns (slow), +0.053 ns (fast)
partition IR drop, clock slew at typical        0.061 %, 64 ps
macro power at the window, typical              52.858 mW, the top's own cells 5.926 mW
macro power at the slow and fast corners        44.534 mW and 64.948 mW
macro sign-off setup and hold                   +1.039 ns (slow), +0.100 ns (fast)
macro IR drop                                   0.148 %
flat neighbour offsets, ``core_clk``            within 0.042 ns at both corners; the top less ``u_part0``
                                                +0.015 ns (slow) and +0.000 ns (fast)
flat setup and hold                             +1.033 ns (slow), +0.053 ns (fast)
==============================================  =================================================================

Release 1.6
-----------

Release 1.6 mends the ring ports, ring nodes and SRAM slots so that no register that a reset clears at once
feeds a register that takes that reset at an edge (Kernite-SDF design review, section Release 1.6). For the
chip team the rules at the ports change in two places (Kernite-SDF interface, section Resets). A ring reset
no longer touches the crossings of the nodes, so a register access that a node has already sent to its core
side runs whole and only its answer is dropped. A core reset clears ``SRAM_ADDR`` with the SRAM controls at
one core edge, and no SRAM word but the one under way can change. Every other rule and figure at the ports,
the lane latency and the latency table are unchanged.

Both levels are new layouts under the same names, and the outline, pins and port shapes and the TopMetal1
and TopMetal2 obstructions of both abstracts are those of release 1.5, which the flows did not change. The
netlists, scan chains, clock trees, timing views, extractions and GDS are new, so a chip team replaces the
whole hand-off set, writes the scan chain description again from the stitch reports and runs the chip's
timing, DRC and LVS again, as for release 1.5.

The clock insertion of the release 1.6 macro, read flat by ``make clock-report``. Both levels' trees are
built from inverter pairs since this release, and the clock reaches every register about 0.9 ns (slow) and
0.3 ns (fast) earlier than in release 1.5:

==================================  ==================  ==================
Figure (ns)                         Slow                Fast
==================================  ==================  ==================
``core_clk``, all registers         3.553 to 4.072      1.464 to 1.725
``core_clk``, level means           3.773 to 3.842      1.554 to 1.601
``core_clk``, top's own registers   3.842               1.571
``ring_clk``, top's own registers   1.206               0.483
``ring_clk``, ``u_part3``           1.127               0.503
``ring_clk``, ``u_part0``           3.009               1.288
==================================  ==================  ==================

Each partition sees the ring clock 0.627 ns (slow) and 0.262 ns (fast) after its east neighbour.

==============================================  =================================================================
Figure                                          Release 1.6
==============================================  =================================================================
partition power at the window, typical          11.355 mW (targets 11.721 mW and 11.684 mW, met)
partition sign-off setup and hold               +0.280 ns (slow), +0.015 ns (fast)
partition IR drop, clock slew at typical        0.073 %, 71 ps
macro power at the window, typical              51.118 mW, the top's own cells 5.698 mW
macro power at the slow and fast corners        43.161 mW and 62.776 mW
macro sign-off setup and hold                   +1.547 ns (slow), +0.098 ns (fast)
macro IR drop                                   0.142 %
flat neighbour offsets, ``core_clk``            within 0.044 ns at both corners; the top less ``u_part0``
                                                +0.054 ns (slow) and -0.030 ns (fast)
flat setup and hold                             +1.042 ns (slow), +0.015 ns (fast)
==============================================  =================================================================

Release 1.7
-----------

Release 1.7 takes every reset at one edge wherever a register loads from it (Kernite-SDF design review,
section Release 1.7). For the chip team the rules at the ports change for resets alone (Kernite-SDF
interface, sections Frames and Resets):

- A ring reset cuts a write whose frame it reaches before the node's edge for bit 0, and a write sent at that
  edge runs whole. Each node's frame logic clears at the third ring edge after the fall. ``ring_out_frame``
  still falls at once.
- The node's copy of the core reset, which decides REFUSED, is asserted from the third ring edge after the
  fall of ``core_rst_n`` through the fourth after its rise, two edges later at each end than in release 1.6.
  A frame whose edge for bit 23 comes between the fall and the copy is cut, with REFUSED and zero data for a
  read and ``LOST`` set.
- In the cycles before ``singles_valid`` falls after a core reset, the port can still send whole words that
  were in the top's pipeline at the fall. ``RATE`` counts none of them.

The lane latency, the latency table, the register access edge and every other figure at the ports are
unchanged. Both levels are new layouts under the same names, with the outline, pins, port shapes and
abstract obstructions of release 1.6. A chip team replaces the whole hand-off set, writes the scan chain
description again from the stitch reports and runs the chip's timing, DRC and LVS again.

The clock insertion of the release 1.7 macro, read flat by ``make clock-report``:

==================================  ==================  ==================
Figure (ns)                         Slow                Fast
==================================  ==================  ==================
``core_clk``, all registers         3.583 to 4.090      1.465 to 1.759
``core_clk``, level means           3.888 to 3.930      1.588 to 1.672
``core_clk``, top's own registers   3.930               1.588
``ring_clk``, top's own registers   1.492               0.617
``ring_clk``, ``u_part3``           1.332               0.596
``ring_clk``, ``u_part0``           3.199               1.391
==================================  ==================  ==================

Each partition sees the ring clock 0.622 ns (slow) and 0.265 ns (fast) after its east neighbour.

==============================================  =================================================================
Figure                                          Release 1.7
==============================================  =================================================================
partition power at the window, typical          11.555 mW (targets 11.721 mW and 11.684 mW, met)
partition sign-off setup and hold               +0.262 ns (slow), +0.054 ns (fast)
partition IR drop                               0.080 %
macro power at the window, typical              51.889 mW, the top's own cells 5.668 mW
macro power at the slow and fast corners        43.836 mW and 63.649 mW
macro sign-off setup and hold                   +1.285 ns (slow), +0.089 ns (fast)
macro IR drop                                   0.144 %
flat neighbour offsets, ``core_clk``            within 0.036 ns (slow) and 0.031 ns (fast); the top less
                                                ``u_part0`` +0.017 ns (slow) and -0.085 ns (fast)
flat setup and hold                             +1.064 ns (slow), +0.054 ns (fast)
==============================================  =================================================================

What was not checked
--------------------

- IR drop is static only, with ideal supplies at the feed points. Current density is judged as the average DC
  current of the supply grid at the workload's steady window, not as RMS or peak current, and not on signal wires.
  Dynamic drop and electromigration were not analysed.
- No crosstalk analysis was run at either level or flat.
- The kit's extraction rules are nominal only. Sign-off takes maximum and minimum RC as the nominal
  capacitance times 1.12 and 0.88, so the RC corners are estimates.
- Power comes from a simulation without cell delays, so glitch power is left out. The top counts each
  partition with its own run at the same corner (4.596 mW at the typical corner).
- The top's sign-off times the partitions through their timing views. Flat timing across both levels
  (run record Flat timing across both levels) covers the paths across the partition edges, at the slow
  and fast corners only. The typical corner was not run flat.
- Equivalence and the RTL check compare with ``scan_en`` and ``test_mode`` at 0, without the scan outputs.
  In the partition's check against the RTL, 52 of the 4,607 registers' next states rest on random
  simulation (64 runs of 20,000 cycles without a difference), not on proof.
- The SRAMs are the kit's macros and black boxes in DRC and LVS. DRC did not check density at either
  level.
- Capture is timed flat at the slow and fast corners only, with the capture protocol argued rather than
  timed pulse by pulse (section Scan). Fault coverage was not measured.
- The verification page lists the bench's own limits (Kernite-SDF verification, section Known
  weaknesses). The sign-off of the release 1.1 layouts left 3 of 20 control mutants alive at the top (all
  three proved equivalent), and at the partition 3 of 30 mutants over all modules (one proved equivalent
  and one set aside) and 1 of 20 in control logic.
