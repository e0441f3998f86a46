Long wires of the top: planned repeaters or port buffers
========================================================

The top region of ``sdf_top`` is 624 um wide and 870 um high, and every long wire of the top lies inside
it or runs from ``u_part3``'s east pins into it. We built the top of release 1.0 (commit 8e314db) again
through global routing with each of two forms for these wires and compared them with the release at
placement and at global routing. The partition views, the synthesized netlist and the partition clock
table were copies of those of the release build, so the partition was not rebuilt. The stock flow was
driven directly with the variables of the top's make rules, and the forms were hooked in as
``PRE_RESIZE_TCL`` (``scripts/long_wires.tcl``), that is after global placement and the scan
stitch and before the first electrical repair, with ``LONG_WIRES`` set to ``repeaters`` or
``port_buffers`` (and ``LONG_WIRE_SPACING=400`` for A400). The rebuild without the script gave the same repair
counts and the same 15,556 placed cells as the release.

The long nets
-------------

After global placement 157 nets of the top have a half-perimeter over 500 um, clock nets not counted.
After detailed routing the release has 142 nets over 500 um, by half-perimeter or routed length.

===============================================  ==========  ====================  =====================
Nets                                             At place    Length (um)           Driver
===============================================  ==========  ====================  =====================
Lane data, ``u_part3`` to the lane buffers       142         507 to 977            partition pin
Lane valid and scan return from ``u_part3``      5           537 to 989            partition pin
Ring port, scan stitch into ``u_ring``           3           534 to 858            top flop
Feeder to the singles outputs                    3           515 to 710            top flop
Lane credit into ``u_part3/credit_in[3]``        1           524                   top flop
Resets into ``u_part3``                          2           506 to 524            repair buffer
``scan_en``                                      1           1,483, 3,753 loads    port buffer
===============================================  ==========  ====================  =====================

In the routed release the lane nets run from the 147 receiving buffers (``sg13g2_buf_4``) at
``u_part3``'s pins, and 122 of them are still over 500 um, up to 940 um routed with 5 to 8 loads. Ten
clock tree nets (up to 949 um), the two ring scan nets (875 um), ``ring_rst_n`` and ``core_rst_n`` into
``u_part3`` (895 and 809 um) and five repair nets of the ``scan_en`` and ``test_mode`` trees make up the
rest. The repair put 164 fanout buffers, 4 rebuffers, one slew buffer and 2 hold buffers on the trees of
these nets. Per-net lengths, drivers and loads are in the build folder (``scratch/route_long.tsv`` and
``place_long.tsv``).

The release's worst slew, 1.536 ns at ``u_part1/lane_in_data[172]``, is not on a wire of the top. The top's
net there is 20.6 um long. The slew comes from inside ``u_part0``, where the output buffer ``output1883``
(``sg13g2_buf_4``) drives 1,503 um of the partition's own wire to its east pin ``lane_out_data[172]``.
Neither form below reaches it, and it must be handled in the partition's layout.

The two forms
-------------

Both forms treat the 156 long nets with at most 16 loads and leave ``scan_en`` to the repair's buffer tree.
A net that starts at a partition pin gets its first cell at the west edge of the top region at the pin's
height, and that net is kept dont_touch, so the receiving buffers of the clock tree stage skip it and the
global route stage gives it its single antenna diode, as for a receiving buffer. Every cell that the
script places is dont_touch.

Repeaters (A) are ``sg13g2_buf_4`` along an L route to the farthest load, at a fixed spacing, and each
load hangs on the nearest stage. The spacing is the wire length at which the buffer's delay per micron is
least at the slow corner, from the flow's wire RC (2.07 ohm and 0.173 fF per um) and the buffer's delay
tables:

==================  ==================  ==================
Buffer              Optimum distance    Delay per mm
==================  ==================  ==================
``sg13g2_buf_2``    1,200 um            0.62 ns
``sg13g2_buf_4``    1,250 um            0.47 ns
``sg13g2_buf_8``    1,050 um            0.35 ns
==================  ==================  ==================

The optimum is longer than any long net of the top, so at that spacing form A places no repeater at all,
only the first buffer at each partition pin. We therefore also ran it at 400 um (A400), which puts
110 repeaters on the routes.

Port buffers (B) are one ``sg13g2_buf_8`` per net, beside the partition pin or beside the top's own driver,
which drives the whole wire.

Results
-------

Slew, capacitance and slack on the long nets are taken over every net from the original driver through the
buffers added by the script and the repair. Placement is timed with ideal clocks, and global routing with
the built tree and the global-route estimates. The release's routed row uses the route stage extraction.

===================================  ==========  ==========  ==========  ==========
Item                                 Release     A, 1,250    A400        B
===================================  ==========  ==========  ==========  ==========
Cells of the form                    0           147         257         156
Area of the form (um2)               0           2,134       3,730       3,680
Receiving buffers, clock tree stage  247         100         100         100
Antenna diodes, global route         920         920         920         920
Repair buffers at placement          691         865         846         863
Repair buffers, clock tree stage     305 + 490   139 + 391   126         139 + 368
Removed there by the repair          655         549         0           522
Repair and hold buffers, global      66 + 26     33 + 29     47 + 10     66 + 32
route
Cells placed, placement              13,340      13,661      13,748      13,668
Cells placed, global route           15,556      15,561      15,763      15,612
Cell area, global route (um2)        346,676     346,679     348,744     348,537
===================================  ==========  ==========  ==========  ==========

The placement repair sees the fanout limit of 8 at the script's first buffers, which the partition pins do
not have, so it adds about 170 more buffers there in every form, and the clock tree stage then has less to
repair and remove.

===================================  ==========  ==========  ==========  ==========
Long nets, slow corner               Release     A, 1,250    A400        B
===================================  ==========  ==========  ==========  ==========
Worst slew, placement                1.319 ns    1.046 ns    1.055 ns    1.038 ns
Worst slew, global route             1.119 ns    1.119 ns    1.095 ns    1.131 ns
Worst slew, routed                   1.090 ns
Worst capacitance ratio, global      0.59        0.59        0.58        0.60
route
Worst setup slack, placement         3.520 ns    3.323 ns    3.326 ns    3.415 ns
Worst setup slack, global route      2.719 ns    2.829 ns    2.836 ns    3.071 ns
Worst setup slack, routed            2.730 ns
Fanout buffers, global route         164         158         158         155
===================================  ==========  ==========  ==========  ==========

At placement the release's worst slew is a lane flop fed straight from ``u_part3``'s pin with 12 loads,
because its receiving buffers come only with the clock tree. From global routing on, the worst slew and
the worst capacitance ratio of the long nets are both on the lane credit net into ``u_part3/credit_in[3]``
in every form. The repair drives that net with ``rebuffer4688``, and its load is mostly the pin
capacitance of the partition's view, so the form does not change it. A400's worst slew is at
``u_part3/ring_in_frame`` instead. The slew limit is 2.507 ns in the Liberty files (2.412 ns in sign-off's check).

==================================  ==========  ==========  ==========  ==========
Whole top                           Release     A, 1,250    A400        B
==================================  ==========  ==========  ==========  ==========
Setup WNS, slow, placement          +1.454 ns   +1.451 ns   +1.428 ns   +1.422 ns
Setup WNS, slow, clock tree         +1.557 ns   +1.535 ns   +1.531 ns   +1.571 ns
Setup WNS, slow, global route       +1.547 ns   +1.613 ns   +1.560 ns   +1.624 ns
Hold WNS, fast, clock tree          +0.103 ns   +0.078 ns   +0.103 ns   +0.101 ns
Hold WNS, fast, global route        +0.109 ns   +0.106 ns   +0.104 ns   +0.093 ns
Slew, capacitance, fanout faults    0           0           0           0
==================================  ==========  ==========  ==========  ==========

Choice
------

We recommend form B, one buffer at the partition pin with its diode and the wire between left to that
buffer. With IHP's slow-corner buffers the repeater distance that gives the least delay is 1.05 to
1.25 mm, longer than any wire of the top, so planned repeaters at that spacing reduce to form B with a
smaller buffer. Forcing them to 400 um cost 110 cells and 1,600 um2 and gave no better slew and 0.24 ns
less slack on the long nets than B. B gave the best slack on the long nets (+3.071 ns against +2.719 ns
for the release at global route) for 1,860 um2 over the release. The buffer size is a setting, and
``sg13g2_buf_4`` (form A at its own spacing) held every limit at 3 um2 over the release, with 0.24 ns
less slack than ``sg13g2_buf_8``. The faster lane paths of B took 6 more hold buffers at global route and
left 0.016 ns less hold margin at the fast corner.

Not run or not checked
----------------------

- Detailed routing, extraction and sign-off of the three variants. Routed figures are those of the release.
- Mode ``shift`` and the clock balance of the variants, which the clock tree stage reports hold but which
  were not compared.
- The partition's own 1.5 mm output wires, which need a change in the partition.
- Repair counts on the long nets are counted through the buffer trees from each original driver and may
  count a buffer twice where two trees meet. The whole-top counts are those of the flow's logs.
