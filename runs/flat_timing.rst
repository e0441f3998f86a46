Flat timing across both levels
==============================

This run times the whole chip as one design: the top ``sdf_top`` with its four partitions ``u_part0`` to
``u_part3`` linked as netlists, so that every path across a partition edge is timed from register to
register with real clocks on both sides. The current results are those of ``make flat-timing`` on the
layouts built from commit 9b95e62. The working build (written at 20:11) and the flat timing step of
``make signoff`` from a clean checkout of the same commit read identical DEFs and gave identical tables.

``make flat-timing`` writes each level's netlist again from its final DEF, because the flow's final
netlists leave out the antenna diodes that the extractions hold (920 at the top and 396 in each
partition). Each corner then reads each level's own sign-off extraction of the same layout, maximum RC at
the slow corner (slow_1p08V_125C) and minimum RC at the fast corner (fast_1p32V_m40C). The recipe checks
that each extraction's report names the hash of the DEF it reads. The partition's SPEF is read once for
each instance. Each mode is timed at each corner in a session of its own, under the top's constraints
with their 5% derates and uncertainties. Every driver carried parasitics, apart from the tie cells.

The top's port budgets count from the top's own registers, as in the top's own timing. The flat script
picks the reference register per corner. At the slow corner that is
``u_lane3.g_entry[4].word[36]$_DFF_P_/CLK`` for ``core_clk`` and ``u_ring.u_port.frame_line[4]$_DFF_PP0_/CLK``
for ``ring_clk``, and at the fast corner ``u_lane3.g_entry[1].word[0]`` and ``u_ring.u_port.frame_line[0]``.

Results
-------

``build/flat/timing/table.txt``::

  func   slow      0.375     0.000    0.278     0.000  hold 0.480 block_ports u_part2/u_blk1.u_fifo.g_entry[2].data[17]$_DFF_PP0_/D
  func   fast      3.559     0.000    0.054     0.000  hold 0.134 block_ports u_part0/u_blk0.u_fifo.g_entry[7].data[72]$_DFF_PP0_/D
  shift  slow      6.733     0.000    0.278     0.000  hold 0.480 block_ports u_part2/u_blk1.u_fifo.g_entry[2].data[17]$_DFF_PP0_/D
  shift  fast      7.848     0.000    0.072     0.000  hold 0.134 block_ports u_part0/u_blk0.u_fifo.g_entry[7].data[72]$_DFF_PP0_/D

=====  ======  ==========  ==========  ==========  ==========  ========================================
Mode   Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS    Tightest across a partition edge
=====  ======  ==========  ==========  ==========  ==========  ========================================
func   slow    +0.375 ns   0           +0.278 ns   0           hold +0.480 ns, block port into ``u_part2``
func   fast    +3.559 ns   0           +0.054 ns   0           hold +0.134 ns, block port into ``u_part0``
shift  slow    +6.733 ns   0           +0.278 ns   0           hold +0.480 ns, block port into ``u_part2``
shift  fast    +7.848 ns   0           +0.072 ns   0           hold +0.134 ns, block port into ``u_part0``
=====  ======  ==========  ==========  ==========  ==========  ========================================

Every path meets setup and hold, and the violator report of every session is empty. The worst paths lie
inside a partition:

=====  ======  =====  ===========  ======================================================================
Mode   Corner  Check  Slack        Path
=====  ======  =====  ===========  ======================================================================
func   slow    setup  +0.375 ns    ``u_part1/u_blk1.u_corr.data_energy[10]`` to ``product_high[21]``
func   fast    hold   +0.054 ns    ``u_part1/u_node.g_wdata[2].value[13]`` to the block 0 flood map's data
                                   pin
shift  slow    setup  +6.733 ns    ``u_part3/u_node.u_port.cmd_wdata[6]`` to ``core_wdata_q[6]``, a ring to
                                   core crossing bounded to 8.51 ns
shift  fast    hold   +0.072 ns    ``u_part1/u_node.g_wdata[2].value[10]`` to ``u_blk1.u_corr.data_word[10]``
=====  ======  =====  ===========  ======================================================================

Across the partition edges
--------------------------

The flat script groups the paths by the partition pins that they pass. Lanes and credits include the hops
between neighbours and those to and from the top's lane buffers, the ring both directions and the
turnaround in the west strip, and the scan group the abutment paths and the return path.

==============  ===========  ===========  ==========  ==========
Mode ``func``   Setup, slow  Setup, fast  Hold, slow  Hold, fast
==============  ===========  ===========  ==========  ==========
lanes           +4.078 ns    +6.674 ns    +0.917 ns   +0.323 ns
credits         +4.883 ns    +6.970 ns    +1.063 ns   +0.379 ns
ring            +27.806 ns   +34.836 ns   +0.935 ns   +0.355 ns
block ports     +2.274 ns    +4.087 ns    +0.480 ns   +0.134 ns
scan            +2.679 ns    +5.757 ns    +1.230 ns   +0.387 ns
resets          +3.165 ns    +6.342 ns    no check    no check
==============  ===========  ===========  ==========  ==========

==============  ===========  ===========  ==========  ==========
Mode ``shift``  Setup, slow  Setup, fast  Hold, slow  Hold, fast
==============  ===========  ===========  ==========  ==========
lanes           +35.568 ns   +38.163 ns   +0.917 ns   +0.323 ns
credits         +36.373 ns   +38.460 ns   +1.063 ns   +0.379 ns
ring            +27.806 ns   +34.836 ns   +0.936 ns   +0.355 ns
block ports     +33.764 ns   +35.577 ns   +0.480 ns   +0.134 ns
scan            +17.525 ns   +18.879 ns   +0.652 ns   +0.216 ns
resets          no path      no path      no path     no path
==============  ===========  ===========  ==========  ==========

The resets have no hold check, since they are asynchronous inputs bounded to one core period, and in
``shift`` the constraints hold them at 1. The worst path of each group in mode ``func``:

==============  =====  ================================================================================
Group           Check  Path
==============  =====  ================================================================================
lanes           setup  ``u_part3/u_station.valid_q[0]`` to the clock gate of ``u_lane2.g_entry[4]`` (slow)
lanes           hold   ``u_part3/u_source.data_q[54]`` to ``u_lane3.g_entry[2].word[54]`` (fast)
credits         setup  ``u_part1/u_station.credit_q[0]`` to ``u_part0/u_source.credits[3]`` (slow)
credits         hold   ``u_part1/u_station.credit_q[1]`` to ``u_part0/u_station.credit_q[0]`` (fast)
ring            hold   ``u_part3/ret_frame_q`` to ``u_ring.out_frame_q`` (fast)
block ports     setup  ``blk1_valid`` to the clock gate of ``u_part0/u_blk1.u_fifo.g_entry[7]`` (slow)
block ports     hold   ``blk0_time[24]`` to ``u_part0/u_blk0.u_fifo.g_entry[7].data[72]`` (fast)
scan            setup  ``u_part0/u_blk0.u_fifo.g_entry[7].data[54]`` to ``u_lane0.g_entry[8].word[12]``
                       (slow)
scan            hold   ``u_part1/u_station.g_slot[1].data_q[60]`` to ``u_part0/u_source.data_q[61]`` (fast)
resets          setup  ``core_rst_n`` to the first stage of ``u_part0``'s core reset synchronizer (slow)
==============  =====  ================================================================================

In mode ``shift`` the tightest hold across an edge after the block ports is +0.216 ns, from
``scan_in[1]`` into ``u_part3``'s first scan register of chain 1, at the fast corner.

The block ports into ``u_part0`` stay the path to watch. Their hold rests on the clock balance between the
top's registers and ``u_part0``, which the flat clock report of the same layouts puts 0.051 ns apart at the
fast corner, inside the 0.15 ns that the port budgets assume.

Earlier runs
------------

These are runs on earlier layouts, kept as history. Both levels read the flow's nominal extraction at both
corners, and the results do not describe the hand-off layouts.

==========================  =====================  =====================  =====================
Figure                      15:50 top, nominal RC  4431ecf, nominal RC    9b95e62, RC corners
==========================  =====================  =====================  =====================
Setup WNS, func, slow       +0.444 ns              +0.351 ns              +0.375 ns
Hold WNS, func, fast        -0.160 ns              +0.070 ns              +0.054 ns
Hold WNS, shift, fast       -0.160 ns              +0.087 ns              +0.072 ns
Block port hold, fast       +0.156 ns              +0.127 ns              +0.134 ns
==========================  =====================  =====================  =====================

On the top written at 15:50 only output ports failed hold, 55 of them at the fast corner. The constraints
took the reference of the top's port budgets from the mean clock arrival over every register of the chip,
and flat that mean lands in ``u_part1`` or ``u_part2``, a ring hop or two after the top's own ring registers.
The top's constraints now take the reference from the top's own registers when the flat script defines
``top_port_arrival``, and the run on the layouts of commit 4431ecf met setup and hold in both modes. On the
15:50 top, a run with the partition's corner extractions and the top's nominal one had cut the block port
hold at the fast corner to +0.053 ns. Dry runs on the placed top and on the top after its clock tree
exercised the scripts only.

Not checked
-----------

The typical corner was not timed flat. The clock insertion at the typical corner was read with the clock
report's script on the same layouts, outside ``make flat-timing``. No crosstalk analysis was run. The kit's
extraction rules are nominal only, and sign-off's maximum and minimum RC scale the nominal capacitance by
1.12 and 0.88, so both corners rest on that estimate. The SRAMs are timed by the kit's Liberty files, whose
fast corner is characterized at -55 C against the cells' -40 C. Under the top's constraints the partitions'
own bounds on their feedthroughs and raw resets do not apply, and the paths behind them are timed in
full instead.
