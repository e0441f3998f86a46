Partition layout, release 1.5
=============================

Release 1.5 lays the partition out again from its own RTL, with the spare scheme of release 1.4.1 in the
partition's flow and none of release 1.4.1's anchors to the release 1.2 layout, and then the top over it.
These runs took the partition from its first global route to a tree whose power is close to release
1.4.1's, and the top's clock balance back inside 0.05 ns. Every run below is of the release 1.5 RTL on the
working build. The partition was laid out at 4 and at 8 threads, which gave the same DEF.

Global route and the ring set
-----------------------------

The first layout stopped in global routing (GRT-0116) with 22 tracks of overflow on 19 gcell edges, 154 % of
what detailed routing can fill at (820.8, 460.8) um:

::

  [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 154% near (820.8, 460.8) um.
  Metal4          307096         48258           15.71%             0 /  1 / 16
  Total          1144690        250562           21.89%             1 /  2 / 22

Every overflowing edge lay at y = 468 to 490 um, in the three gaps beside the SRAM stack, through which
every wire between the bands passes (run record "Partition global route: overflow in the gaps beside the
SRAM stack"). At that height the centre gap held 119 cells, the edge gaps 57 and 61. The edge gaps hold
their gap sets (18 and 20). The centre gap held its own set 19 and also the ring set 21, whose centre is the
mean of the ring registers, and the ring node now sits in that gap. Each set brings about 60 cells and 100
tie pins. The ring set now stands in the nearer band, 20 um from the stack, when its centre falls beside
the stack (``spare_sets.tcl``), here at (909.6, 632.4) um. Global route then ended with 3 tracks of
overflow, and with 1 in the final layout below, and the detailed router with no violation. The spare sets
still cover every row site within 287.2 um (placement checks; bound 300 um).

Clock tree
----------

The first routed partition passed every sign-off check but the record, at 11.873 mW against release 1.4.1's
11.680 mW, and the whole excess was the tree's. The release 1.4.1 partition was built again at commit
06778ab for the comparison (DEF 1e66cbf2a2c9, as released) and its power read by sign-off on it. Its tree
builder had reported ``CTS-0945 -distance_between_buffers is not kept ... Cells stand up to 317 um apart``,
while at 160 um ours kept the spacing on every hop:

=============================  ==================  ==================  ==================
Tree (``core_clk``)            Release 1.4.1       160 um              320 um (release)
=============================  ==================  ==================  ==================
sinks                          4,522               4,525               4,525
buffers at the tree stage      1,305               1,308               946
levels                         29                  28                  15
latency at the tree stage      2.146 to 2.314 ns   2.062 to 2.215 ns   2.283 to 2.439 ns
skew at the tree stage         168.5 ps            153.1 ps            155.9 ps
clock tree buffers, routed     1,376, 2.340 mW     1,390, 2.529 mW     1,012, 2.377 mW
partition at the window        11.680 mW           11.873 mW           11.733 mW
sign-off setup, hold           +0.237, +0.071 ns   +0.155, +0.061 ns   +0.160, +0.053 ns
=============================  ==================  ==================  ==================

At 160 um the tree used 94 ``buf_8`` cells, 22 of them on the levels above the leaves (0.292 mW), where
release 1.4.1's used 71 and 6 (0.069 mW). At 320 um the builder took buffers for the leaves instead of
inverter pairs, and the tree is 0.037 mW above release 1.4.1's. The class table of the release layout, with
release 1.4.1's (partition floorplan, section Release 1.5, gives the targets):

=====================  =============  =============  ===========
Class, ``sdf_part``    Release 1.4.1  Release 1.5    Difference
=====================  =============  =============  ===========
clock tree buffers     2.340          2.377          +0.037
repair buffers         0.283          0.330          +0.047
hold buffers           0.204          0.219          +0.015
port buffers           0.385          0.356          -0.029
logic                  0.446          0.419          -0.027
gated flip-flops       3.224          3.229          +0.005
other classes          4.798          4.803          +0.005
total                  11.680         11.733         +0.053
=====================  =============  =============  ===========

The largest single repair buffers sit on the ``phase`` net, which toggles every cycle, as in release
1.4.1. The partition misses the release target of 11.721 mW by 0.012 mW and the class table's 11.684 mW
by 0.049 mW. Release 1.4.1 noted that layouts of one netlist moved the partition by up to 0.016 mW, and
here the repair and hold buffers alone moved by 0.062 mW. No further setting was tried.

Clock balance at the top
------------------------

The first top over this partition failed ``make clock-report`` at the slow corner, ``u_part1`` less
``u_part0`` +0.065 ns and the top less ``u_part3`` -0.050 ns (bound 0.05 ns). The top's ladder taps the
slots by fixed cell lists, which were set for release 1.2's feedthrough chains, and the new chains differ
(one session each, sign-off's extraction):

==================================  ===================  ===================
Chain, delay (ns)                   Slow: 1.2, 1.5       Fast: 1.2, 1.5
==================================  ===================  ===================
``u_part3`` slot 2                  0.649, 0.614         0.285, 0.259
``u_part3`` slot 1                  0.643, 0.654         0.268, 0.275
``u_part3`` slot 0                  0.691, 0.649         0.299, 0.266
``u_part2`` slot 1                  0.584, 0.595         0.251, 0.258
``u_part2`` and ``u_part1`` slot 0  0.636, 0.594         0.283, 0.250
==================================  ===================  ===================

The routed trim sizes the nine slot cells and the tree delay against the worst neighbour offset. It
stopped with the top at -0.059 ns (slow) and +0.061 ns (fast) in its own reading, which no single cell
improves, and so left ``u_part1`` at +0.062 ns. Its reading of the top also differed from the flat
report's by 0.035 ns at the fast corner. The trim now adds the sum of all offsets to the worst one, so
that every pair is brought in, and judges each offset with the gap to the flat report measured on this
layout (``TOP_CLOCK_BALANCE_GAP``, at most 0.009 ns but the top's 0.035 ns at the fast corner). The
release top then reads, flat and with sign-off's extractions:

==========================  ======  ======
Offset, ``core_clk`` (ns)   Slow    Fast
==========================  ======  ======
``u_part1`` - ``u_part0``   -0.010  -0.022
``u_part2`` - ``u_part1``   +0.037  -0.011
``u_part3`` - ``u_part2``   -0.004  -0.009
top - ``u_part3``           -0.008  +0.042
top - ``u_part0``           +0.015  +0.000
==========================  ======  ======

Unchecked: the gap was measured on one layout and is applied to the next, so a top whose offsets move by
more than a few ps between builds needs it measured again. The chain delays were not brought back to release
1.2's, since the ladder is sized on the routed top.

Abstracts against the earlier releases
--------------------------------------

The abstracts were compared once by hand with ``scripts/lef_compare.py`` against those of the build of
commit 06778ab above, the partition's with release 1.4.1's and the macro's with release 1.2's:

::

  PASS: abstracts of sdf_part agree in outline, pins, port shapes and OBS on TopMetal1 TopMetal2
  744 and 744 pins, 826 port shapes and 2 OBS shapes on TopMetal1 TopMetal2 compared
  PASS: abstracts of sdf_top agree in outline, pins, port shapes and OBS on TopMetal1 TopMetal2

The partition's lower-layer obstructions are merged now (1,858 shapes on Metal2 against 151,958 in release
1.4.1, whose views kept the shapes apart for the frozen top's wires). ``make signoff`` does not run this
compare, since it builds no earlier release.
