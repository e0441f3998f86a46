Capture timing
==============

This run times mode ``capture`` (``test_mode`` = 1, ``scan_en`` = 0) flat across both levels on the
release 1.1 layouts, the final DEFs and sign-off extractions of ``make signoff`` at commit ebfe69a. The
constraints are those of the working tree on top of commit 5680826, with the new capture branch in both
files. The run pointed every input at the release build and wrote only into its own build folder::

    make flat-timing capture-timing test-capture-timing NUM_CORES=4 \
      FLAT_PART_DEF=.../sdf_part/final/sdf_part.def FLAT_PART_LEF=.../sdf_part/views/sdf_part.lef \
      FLAT_TOP_DEF=.../sdf_top/final/sdf_top.def FLAT_PART_RC=.../sdf_part/rc FLAT_TOP_RC=.../sdf_top/rc

As in ``make flat-timing``, each level's netlist is written again from its DEF, the recipe checks that each
extraction's report names the hash of the DEF it reads (sdf_part c09f0302c040, sdf_top 6650ade03114), and
each corner runs in a session of its own under the top's constraints: the slow corner with maximum RC, the
fast corner with minimum RC. The three targets took 42 s on four threads.

Results
-------

``build/flat/capture/table.txt`` and ``build/flat/timing/table.txt``::

  capture slow      0.302     0.000    0.108     0.000  hold 0.658 block_ports u_part3/u_blk0.u_fifo.g_entry[4].data[32]$_DFF_PP0_/D
  capture fast      3.612     0.000    0.066     0.000  hold 0.137 block_ports u_part0/u_blk0.u_fifo.g_entry[7].data[11]$_DFF_PP0_/D
  func   slow      0.302     0.000    0.108     0.000  hold 0.658 block_ports u_part3/u_blk0.u_fifo.g_entry[4].data[32]$_DFF_PP0_/D
  func   fast      3.612     0.000    0.062     0.000  hold 0.137 block_ports u_part0/u_blk0.u_fifo.g_entry[7].data[11]$_DFF_PP0_/D

=======  ======  ==========  ==========  ==========  ==========
Mode     Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
=======  ======  ==========  ==========  ==========  ==========
func     slow    +0.302 ns   0           +0.108 ns   0
func     fast    +3.612 ns   0           +0.062 ns   0
capture  slow    +0.302 ns   0           +0.108 ns   0
capture  fast    +3.612 ns   0           +0.066 ns   0
=======  ======  ==========  ==========  ==========  ==========

Capture meets setup and hold at both corners, and its violator reports are empty. The worst setup path is
the one of ``func``, inside ``u_part3``'s ring port on the core side::

  4.838 ^ u_part3/u_node.u_port.core_addr_q[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
  12.396 v u_part3/u_node.u_port.core_rdata_q[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
  12.698   data required time
   0.302   slack (MET)

The worst hold path at the fast corner is a scan data pin, which the flip-flop checks whatever its scan
enable is. It is the same path that sets the worst hold of ``shift``::

  1.796 ^ u_part2/u_blk0.u_corr.data_time[14]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
  1.962 v u_part2/u_blk0.u_lookup.data_time[21]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
  1.897   data required time
  0.066   slack (MET)

Hold in ``func`` is 4 ps tighter because its worst path ends on an SRAM (``u_part0/u_node.g_wdata[3].value[6]``
to ``A_DIN[54]`` of ``u_part0``'s block 1 flood map, +0.062 ns). In capture ``test_mode`` holds every
SRAM's ``A_MEN`` low, and the kit's Liberty checks the data, address and write pins only while ``A_MEN`` is
high, so no path into an SRAM pin is timed (a scratch session found none, against 1,000 and more in
``func``). The held resets also remove the recovery and removal group and the bounded paths from the raw
resets that ``func`` has. The partition edge groups of capture equal those of ``func`` in every figure but
the resets, which have no path.

Clock crossings
---------------

``build/flat/capture/clock_crossings.txt`` gives the worst path of each direction and check, first under
the capture constraints and then with the crossing exceptions lifted for that list only. Lifted, the
timer pairs the edges of both clocks as if one tester edge pulsed both.

====================  ======  ============================  ============================
Direction             Check   Under the capture bound       Exceptions lifted
====================  ======  ============================  ============================
ring to core          setup   +6.685 ns slow, +7.883 fast   -0.918 ns slow, -0.254 fast
ring to core          hold    no check                      -2.921 ns slow, -1.188 fast
core to ring          setup   +6.834 ns slow, +7.903 fast   -5.440 ns slow, -2.222 fast
core to ring          hold    no check                      +1.559 ns slow, +0.614 fast
====================  ======  ============================  ============================

The lifted hold from ``ring_clk`` into ``core_clk`` is the case that the capture protocol rules out. All
five worst paths of each corner lie in the ring ports of the top and ``u_part3``, from the request toggle
into the first stage of its synchronizer and from the held address and write data into ``core_addr_q``
and ``core_wdata_q``::

  fast   lifted      ring_clk -> core_clk hold    -1.188  u_ring.u_port.req_toggle$_DFFE_PN0P_/Q -> u_ring.u_port.u_req_sync.stage1$_DFF_PN0_/D
  0.571 ^ u_ring.u_port.req_toggle$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
  0.720 v u_ring.u_port.u_req_sync.stage1$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  1.957 ^ u_ring.u_port.u_req_sync.stage1$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  1.908   data required time
 -1.188   slack (VIOLATED)

``ring_clk`` reaches the ring register 0.571 ns after the pin and ``core_clk`` the synchronizer 1.957 ns
after it, so the toggle changes 1.2 ns before the core side samples it. ``u_part3``'s copy of the same path
gives -1.174 ns and its ``cmd_addr[1]`` into ``core_addr_q[1]`` -1.146 ns. The other direction holds, since
``core_clk`` is the later tree.

The lifted setup figures are not those of a both-clocks pulse. With the exceptions gone, the timer takes
the closest edges of the 8.51 ns and 40 ns periods, a ring edge at 8,280.000 ns and a core edge at
8,280.230 ns, or a core edge at 399.970 ns and a ring edge at 400.000 ns. A tester that pulses both clocks
on one edge launches and captures a tester cycle apart, so only the hold figures describe it.

Under the capture bound the crossings keep 6.685 ns at the slow corner against their 8.51 ns, exactly as
in ``func`` (a scratch session under the ``func`` constraints gave the same four figures).

Checks of the change
--------------------

- Modes ``func`` and ``shift`` time exactly as before. ``make flat-timing`` on the same inputs gave tables,
  crossing lists and every report file byte for byte equal to the release 1.1 run of ``make signoff``.
- The constraints of each mode written by the hand-off's script (``flow/mode_sdc.tcl``) on the release
  layouts are byte for byte those of the release 1.1 hand-off set for ``func`` and ``shift`` at both
  levels. The written ``capture`` files differ from ``func`` only in ``test_mode`` at 1 and the reset case
  analysis (3 lines at the partition, 9 at the top).
- The early sign-off of both levels on the release DEFs passed lock, sdc, constrained and exceptions in
  ``func`` and ``shift`` with the changed files.
- A scratch session on the partition alone under its own constraints gave the same worst setup and hold in
  ``capture`` as in ``func`` at both corners.

``make test-capture-timing`` runs a clean capture first and then four bad inputs, each of which must fail
with its own message:

==================  ===============================================  ===============================================
Case                Input                                            Seen
==================  ===============================================  ===============================================
``short_period``    a copy of the top's constraints with the         ``FAIL: negative slack in mode capture at the
                    capture core period at 2.0 ns                    slow corner``, and at the fast corner (setup
                                                                     -6.208 ns and -2.898 ns)
``missing_spef``    the top's fast extraction pointed at a missing   ``FAIL: corner extraction ... none.spef is
                    file                                             missing``
``stuck_ring_clk``  a copy of the top's constraints that holds       ``FAIL: no crossing path in capture for`` every
                    ``ring_clk`` at 0                                group but the bounded holds, at both corners
``no_session``      constraints pointed at a missing file            both sessions failed with ``missing input
                                                                     FLAT_SDC``, and the target stopped at the
                                                                     missing report
==================  ===============================================  ===============================================

Nothing in mode ``capture`` failed, so no constraint needed a fix.

Not checked
-----------

The typical corner was not timed. Capture is not a sign-off mode, so neither level's sign-off times it,
and the top's own timing with the partitions' views was not run in capture. The order of pulses is argued
in the timing page (Kernite-SDF timing constraints, section Mode capture), not timed. The timer sees two
periodic clocks, and no session models a pattern's single pulses. The switch of ``scan_en`` between shift
and capture is held static, the resets and SRAMs are held off, and no fault coverage was measured.
``make signoff`` with the new step was not run as a whole.
