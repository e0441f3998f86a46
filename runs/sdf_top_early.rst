Top early sign-off: ring clock through the partition views
==========================================================

The first early sign-off runs of the placed ``sdf_top`` never finished. The top's constraints declared a
generated clock on the ``ring_clk_fwd`` pin of ``u_part3``, ``u_part2`` and ``u_part1``, with its sense held
positive, and sign-off's timing sessions ran for 30 minutes without a result, once in an early run and once
in an electrical run. We repeated it in an OpenROAD session of our own on the placed DEF with the slow
views. The first ``report_checks`` did not return within 180 s for each of the three forms that we tried
(the constraints as they were, without ``set_sense``, and with ``-combinational`` clocks). With the
generated clocks left out it took 0.9 s. The flow's own checks run in the router's timer, which did not
hang, so the fault showed only at sign-off.

The clocks are not needed any more. They had been written for an earlier form of the views, which passed
the ring clock as a clock-to-output arc and also held a falling-edge arc of about -20 ns. The views are now
written without the partition's generated clock, and in all three corners they give ``ring_clk`` to
``ring_clk_fwd`` as a positive-unate combinational arc and nothing else. So the top declares no clock on the
partitions, and ``ring_clk`` propagates through each view to the next partition. With propagated clocks on the placed top, the arrivals at the partitions' ``ring_clk``
pins are:

=============  =================  =================
Pin            Fast corner (ns)   Slow corner (ns)
=============  =================  =================
``u_part3``    0.23 to 0.25       0.49 to 0.54
``u_part2``    0.54 to 0.60       1.22 to 1.35
``u_part1``    0.78 to 0.86       1.75 to 1.93
``u_part0``    1.01 to 1.12       2.27 to 2.51
=============  =================  =================

The lag between neighbours stays within the 2.0 ns that the ring budgets allow. Hold on the forward ring
path now counts it, and at the fast corner every ``ring_fwd_data`` to ``ring_in_data`` hop holds by 3.46 to
3.51 ns, and every ``scan_fwd_out[8]`` to ``scan_in[8]`` hop by 3.15 to 3.19 ns.

::

  u_part2/ring_in_data (sdf_part)         0.62    4.08    3.46 (MET)
  u_part0/scan_in[8] (sdf_part)           1.13    4.32    3.19 (MET)

The placement checks then failed only in ``shift``, on six unconstrained endpoints:

::

  FAIL: unconstrained endpoint in mode shift: u_part0/core_rst_n
  FAIL: unconstrained endpoint in mode shift: u_part2/ring_rst_n

The views carry no logic function, so the constant on the top's reset ports stopped at ``u_part3``'s reset
feedthroughs. The constraints now hold the reset pins of ``u_part2`` to ``u_part0`` at 1 in ``shift``.

The next early run failed on the scan outputs in ``func``. They had a false path and no output delay, so the
false path covered no endpoint:

::

  fail output_delay/func: 9 outputs have no set_output_delay: scan_out[0], scan_out[1], ...
  fail paths: 1 of 17 exceptions match no path in any mode: set_false_path at constraints/sdf_top.sdc:108

The false path is gone. In ``func`` chain 8 keeps its 20 ns on ``ring_clk``, and chains 0 to 7 get 1.0 ns
on ``core_clk`` (a budget of 0 ns was refused as not above 0). The path from ``u_part0``'s last scan
register to ``scan_out[0]`` is about 5.9 ns at the slow corner with ideal clocks.

==============================================  =====================  ==================================
Item                                            Before                 After
==============================================  =====================  ==================================
``report_checks`` on the placed top, slow       no result in 180 s     0.6 s (func), 1.0 s (shift)
Early run of ``sdf_top``                        no result in 30 min    SIGNOFF PARTIAL in 20 s
Placement checks, ``func`` and ``shift``        6 failures in shift    passed in both modes
Early run of ``sdf_part``                       not run                SIGNOFF PARTIAL in 29 s
==============================================  =====================  ==================================

The early runs were ``signoff run signoff/sdf_top.toml --early build/sdf_top/place/sdf_top.def`` and
``signoff run signoff/sdf_part.toml --early build/sdf_part/place/sdf_part.def``, both with the partition's
real views. Each passed lock, sdc, constrained and exceptions, with placement not applicable. The top notes
that ``core_rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay`` alone, as intended. The partition's
constraints were not changed.

Electrical rule before routing
------------------------------

Sign-off can't judge the electrical check on the placed top. An early run refuses ``--only``, and a run of
``--only sdc,constrained,exceptions,electrical`` on the placed DEF stops before any check:

::

  ERROR electrical   0 of 1 items passed, 1 s
          error run: extraction found no routed net

The port list of the early run shows the structure that the buffer rule will judge. Of the 742 ports, 740
meet a buffer first: the 648 block ports meet the fixed buffers of the south row, and the other inputs and
all 76 outputs meet the top's port buffers, including the 11 inputs that are constant in ``func``. The two
clock ports still drive registers and ``u_part3``'s pins directly, because their root buffers come from the
clock tree stage. Slew, capacitance and fanout need extracted wires.

Unchecked
---------

No routed top existed when this was run, so the electrical run on a routed layout, slack with propagated
clocks and the flat timing were not run. The lag figures above rest on placement estimates of the top's
wires and on the partition's views. The early runs use ideal clocks and do not see the lag.
