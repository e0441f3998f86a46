First whole sign-off runs
=========================

We ran the whole sign-off once on each level as soon as both had a routed database, to list every miss at
once. Each run below is ``signoff run signoff/NAME.toml`` with its own ``--out`` folder.

Partition, first run
--------------------

The first run of ``sdf_part`` failed twelve checks. Most of them had one cause: the netlist that sign-off
writes from the layout held ``assign core_clk_fwd = feedthrough_core_clk_fwd_3;`` with no declaration of
that wire, so every check that reads the netlist (equivalence, rtl, structure, crossings, gate simulation,
power, IR) stopped at the reader::

  ERROR: Failed to detect width for identifier \feedthrough_core_clk_fwd_3!

The feedthrough chains named their last net apart from the port. With the port's name on that net, the
reader then stopped on a buffer and a net of one name (``feedthrough_core_clk_fwd_1``), so the buffers
were renamed too. The same runs showed 48 nets without parasitics, all on those chains, which the renaming
cleared.

DRC found the only real layout fault, 1,552 markers of NW.b1 (p-well between n-wells of different nets at
least 1.8 um wide) along the 1.34 um gap between each flood map and its table. The SRAMs' n-wells reach
their edges. The stack now keeps at least 2 um between the two macros, which costs one row of band B.

The bench, coverage, mutants and gate simulation failed on the two testbench runs that then failed
(``resets`` and ``epoch``), which were RTL faults fixed in the RTL afterwards.

Top, first run
--------------

``sdf_top`` failed seven checks:

======================  ===========================================================================  ==================================================
Check                   Report                                                                       Fix
======================  ===========================================================================  ==================================================
electrical              6 pins over; worst ``u_part2/ring_ret_out_frame`` 328.5 fF (at most 300)     partition output buffers at least ``sg13g2_buf_4``
equiv, rtl              9 of 1,576 macro inputs differ: ``u_part3/scan_in[0]`` ...                   the top's scan flops moved to the return path
gatesim                 four runs failed from one random start (seed 1)                              see below
mutants                 control 13 of 20 (at least 14)                                               better tests, see the verification page
levels                  the partition's run says FAIL                                                 a passing partition run
record                  no row in runs/signoff.csv                                                   ``--record`` on the final runs
======================  ===========================================================================  ==================================================

The ring return outputs of a partition were ``sg13g2_buf_1`` cells, whose Liberty limit is 0.3 pF, and the
next partition's input pin brings about 0.19 pF of its own wire to its input buffer. The top's stitch had
put the top's own flops between ``scan_in`` and ``u_part3``, so the equivalence checks saw a partition input
wired apart from the RTL. With the top's flops between ``u_part3``'s scan return and ``scan_out``, every
partition pin keeps its RTL connection.

After these fixes a partial run of the top (slack, electrical, equiv, rtl, structure, crossings, routing,
antenna) passed every check, with setup +1.178 ns and hold +0.007 ns.

======================  ===============  ===============
Figure                  First run        After the fixes
======================  ===============  ===============
Partition setup         +0.205 ns        +0.175 ns
Partition hold          +0.034 ns        +0.025 ns
Partition DRC           1,552 markers    0
Top electrical          6 pins over      0
Top setup               +0.678 ns        +1.178 ns
Top hold                +0.075 ns        +0.007 ns
======================  ===============  ===============

The top's hold slack is thin. It sits on a path into ``u_part0`` (timed through the partition's view) at
the fast corner. The partition figures in the second column are from the run before the output buffers
grew, and the final run's figures are in the README.
