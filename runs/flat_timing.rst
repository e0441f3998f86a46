Flat timing across both levels
==============================

This run times the whole chip as one design: the top ``sdf_top`` with its four partitions ``u_part0`` to
``u_part3`` linked as netlists, so that every path across a partition edge is timed from register to
register with real clocks on both sides. The inputs were the final layouts of both levels, the top's as
written at 15:50 (copied to ``build/flat/inputs``) and the partition's in ``build/sdf_part/final``.
``make flat-timing`` writes the netlists again from each level's final DEF, because the flow's final
netlists leave out the antenna diodes that the extractions hold (919 at the top and 397 in each
partition). It then reads the top's SPEF once and the partition's SPEF once for each instance, and times
each mode at each corner in a session of its own, under the top's constraints with their 5% derates and
uncertainties. Every driver of the design carried parasitics, apart from the tie cells. A session takes
about 4 s on 4 threads. The top's final layout was written several times during these runs, so we ran on
the copy, with ``FLAT_TOP_DEF`` and ``FLAT_TOP_SPEF`` pointing at it. One run that met a new SPEF halfway
stopped on 835 drivers without parasitics, as it should.

Results
-------

=====  ======  ============  ============  ===========  ===========  ==========================================
Mode   Corner  Setup WNS     Setup TNS     Hold WNS     Hold TNS     Worst path across a partition edge
=====  ======  ============  ============  ===========  ===========  ==========================================
func   slow    +0.444 ns     0             -0.251 ns    -0.502 ns    hold +0.592 ns, block port into ``u_part3``
func   fast    +3.521 ns     0             -0.160 ns    -1.475 ns    hold +0.156 ns, block port into ``u_part0``
shift  slow    +6.385 ns     0             -0.251 ns    -0.502 ns    hold +0.592 ns, block port into ``u_part3``
shift  fast    +7.644 ns     0             -0.160 ns    -1.494 ns    hold +0.157 ns, block port into ``u_part0``
=====  ======  ============  ============  ===========  ===========  ==========================================

The worst setup path lies inside a partition (``u_blk1.u_corr.product_low[2]`` to ``out_valid``), the same
path and slack as in the partition alone. Every path that crosses a partition edge meets setup and hold. In
mode ``func`` the worst of each group are:

==============  ===============  ===============  ============================================================
Crossing        Setup, slow      Hold, fast       Worst hold path
==============  ===============  ===============  ============================================================
lanes           +4.580 ns        +0.284 ns        ``u_part3/u_source`` to the top's ``u_lane3``
credits         +4.959 ns        +0.387 ns        ``u_lane1.credit`` to ``u_part3/u_station.credit_q[1]``
ring            +27.452 ns       +0.464 ns        ``u_part3/ret_data_q`` to ``u_ring.out_data_q``
block ports     +2.238 ns        +0.156 ns        ``blk0_time[22]`` to the ``u_part0`` input FIFO
scan            +2.337 ns        +0.381 ns        ``u_part1/u_station`` to ``u_part0/u_source``
resets          +4.825 ns        no hold check    ``core_rst_n`` to the ``u_part0`` synchronizer
==============  ===============  ===============  ============================================================

In mode ``shift`` the tightest hold across an edge is +0.246 ns, from ``scan_in[0]`` into ``u_part3``.

Failing paths
-------------

Only output ports fail, on hold, in both modes. At the slow corner these are the two ring outputs, and at
the fast corner ``singles_valid`` and 52 bits of ``singles_data`` join them::

  ring_out_data (output)                  1.575    1.324   -0.251 (VIOLATED)      (slow)
  ring_out_data (output)                  0.731    0.571   -0.160 (VIOLATED)      (fast)
  singles_data[31] (output)               1.887    1.844   -0.043 (VIOLATED)      (fast)

The paths themselves are short. ``u_ring.out_frame_q`` is clocked at 0.916 ns and ``ring_out_frame``
changes at 1.324 ns. The required time comes from the reference pin of the output delay, which the constraints take
from the sign-off helper's mean clock arrival. Flat, the helper averages every register of the chip on the
clock, not only the top's own::

  1.552 ^ u_part2/u_node.u_port.read_data[11]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)         (ring_clk, slow)
  1.877 ^ u_part1/u_blk0.u_fifo.g_entry[3].data[57]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)   (core_clk, fast)

The ring clock passes the partitions in series, so their registers see it 0.55 ns apart at the slow
corner, and the mean lands in ``u_part2``, about 0.5 ns after the top's own ring registers. For ``core_clk``
the levels agree within 0.08 ns, but a reference pin in ``u_part1`` shares little of its clock path with the
singles registers, so the 5% derates open about 0.1 ns between them at the fast corner.

The budgets of the top's ports count from the top's own registers (Kernite-SDF timing constraints, section
Port budgets). The top's own report of the same routed layout, with the partitions as views, reads them
that way and has no hold violation (+0.102 ns at the fast corner). So these failures come from the
reference, not from the layout. The top's constraints need a flat reading of these
budgets that counts from the top's own registers. Until that exists, ``make flat-timing`` fails on these
ports.

Reference from the top's own registers
--------------------------------------

The top's constraints now take their port reference from a flat-only arrival when the flat script defines
one (``top_port_arrival`` in the flat script), which ranks the top's own registers only, as the top's own
timing does. The top's sign-off reading is unchanged. The run below is ``make flat-timing`` at 16:50 on the
final layouts built from commit 4431ecf: the partition rebuilt with the stack gap and the SRAM clocks one
level up, and the top with its scan chains.

=====  ======  ============  ============  ===========  ===========  ==========================================
Mode   Corner  Setup WNS     Setup TNS     Hold WNS     Hold TNS     Worst path across a partition edge
=====  ======  ============  ============  ===========  ===========  ==========================================
func   slow    +0.351 ns     0             +0.253 ns    0            hold +0.530 ns, block port into ``u_part1``
func   fast    +3.513 ns     0             +0.070 ns    0            hold +0.127 ns, block port into ``u_part0``
shift  slow    +5.943 ns     0             +0.291 ns    0            hold +0.530 ns, block port into ``u_part1``
shift  fast    +7.850 ns     0             +0.087 ns    0            hold +0.127 ns, block port into ``u_part0``
=====  ======  ============  ============  ===========  ===========  ==========================================

Flat timing now meets the targets in both modes at both corners, with nominal parasitics at both corners.

Parasitic corners
-----------------

Both extractions are the flow's, at nominal RC, and each serves both corners. Sign-off extracts each corner
on its own (maximum RC at the slow corner, minimum at the fast corner). To see what that changes, we ran the
same layouts with the partition's sign-off extractions (``FLAT_PART_SPEF_SLOW`` and ``FLAT_PART_SPEF_FAST``,
from ``build/sdf_part/signoff_slack/parasitics``) and the top's nominal one:

==========================  ==============  ========================
Figure                      Nominal RC      Partition at RC corners
==========================  ==============  ========================
Setup WNS, func, slow       +0.444 ns       +0.336 ns
Hold WNS, func, fast        -0.160 ns       -0.203 ns
Output ports failing, fast  55              67
Block port hold, fast       +0.156 ns       +0.053 ns
Lane hold, fast             +0.284 ns       +0.272 ns
==========================  ==============  ========================

The slower partition trees move the chip's mean arrival later, so more output ports fail, for the same
reason as above. No path across a partition edge fails there either. The block port hold into ``u_part0``
shrinks to +0.053 ns, and it is the path to watch when the top's own sign-off extractions exist.

Dry runs
--------

Before the top was routed we ran the same scripts on its placed database and on its database after the
clock tree, each with wires estimated from the placement. They exercised the scripts only.

======================  ===========  ==========  ==================================================
Top database            Setup WNS    Hold WNS    Remark
======================  ===========  ==========  ==================================================
placed                  -3.505 ns    -3.873 ns   no clock tree at the top
after the clock tree    -2.473 ns    -0.259 ns   a block port net of 0.62 pF in that database
routed, final           +0.444 ns    -0.251 ns   output ports, see above
======================  ===========  ==========  ==================================================

Not checked
-----------

The typical corner was not run, and neither was crosstalk. The top's parasitics are nominal at both corners
in every run above.
