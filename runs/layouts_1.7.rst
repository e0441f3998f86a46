Layouts, release 1.7
====================

Release 1.7 takes the resets at one edge wherever a register loads from them: the ring frame logic of every
node, the frame logic's view of the core reset, the request toggle, and the top's pipeline behind the
singles port (Kernite-SDF design review, section Release 1.7). Both levels were laid out four times on the
way, each time from the RTL of that moment, with the release 1.6 flow and settings unchanged. Every run below
is of the working build at 4 threads. A layout of both levels took under 6 minutes.

RTL forms and what stopped them
-------------------------------

=====  ===============================================  ======================================================
Form   Request toggle and ring reset                    Outcome
=====  ===============================================  ======================================================
1      frame logic reset only from ``ring_srst_n``;     ``make test-ring-reset-frame`` failed 48 of 368
       toggle cleared at once by the core reset         trials: writes whose frame the pin had cut up to three
                                                        ring cycles before bit 0 took effect
2      toggle's write gated by the raw ring reset pin   sign-off's crossing check failed (below)
3      gated by the node's reset synchronizer output    partition: every check passed but the record; the
                                                        new refuse-reset-skew case failed 4 of 368 trials
                                                        (design review R1.7-4)
4      toggle cleared by ``core_srst_ring_n``           release layouts, SIGNOFF PASS at both levels
=====  ===============================================  ======================================================

The crossing check on form 2:

::

  FAIL  crossings    7 of 8 items passed, 42 s
        fail reset/core_rst_n: ring_rst_n to u_node.u_port.req_toggle: stage 1 of 2 (u_node.u_port.req_toggle)
        must feed one flip-flop of its own clock and nothing else, and feeds u_node.u_port.req_toggle,
        u_node.u_port.u_req_sync.stage1

A toggle that samples the raw pin is the first stage of a synchronizer with two loads, itself and the core
side's synchronizer. The output of the node's reset synchronizer falls with the pin and is released by two
flip-flops, and the check passes on it.

Release layouts
---------------

Form 4 gave partition DEF 136f3ba6548f and top DEF 4fc4333700a4. The clean ``make signoff`` of the release
commit built the same two DEFs.

==================================  ===================  ===================
Figure (sign-off unless named)      Release 1.6          Release 1.7
==================================  ===================  ===================
partition setup, slow               +0.280 ns            +0.262 ns
partition hold, fast                +0.015 ns            +0.054 ns
partition power, window             11.355 mW            11.555 mW
partition IR drop                   0.073 %              0.080 %
partition global route, over        5 tracks             3 tracks
top setup, slow                     +1.547 ns            +1.285 ns
top hold, fast                      +0.098 ns            +0.089 ns
top IR drop                         0.142 %              0.144 %
design power, window                51.118 mW            51.889 mW
standard cells, design              91,602               91,219
flat timing (``make flat-timing``)  +1.042 / +0.015 ns   +1.064 / +0.054 ns
==================================  ===================  ===================

The partition's 0.200 mW lie almost wholly in its clock tree (class table of ``make class-table``):

=====================  ============  ============  ==========
Class, ``sdf_part``    Release 1.6   Release 1.7   Difference
=====================  ============  ============  ==========
clock tree buffers     2.026         2.214         +0.188
repair buffers         0.305         0.332         +0.027
ungated flip-flops     1.024         1.039         +0.015
gated flip-flops       3.230         3.242         +0.012
hold buffers           0.215         0.176         -0.039
other classes          4.555         4.552         -0.003
total                  11.355        11.555        +0.200
=====================  ============  ============  ==========

The tree has 1,079 cells against 1,088, but larger ones: 315 ``inv_8`` and 72 ``buf_8`` against 244 and 57,
and 91 ``inv_2`` against 135. The builder picked them for the new placement, with the cells and settings of
release 1.6. Both power targets of the class table are still met (11.555 against 11.684 and 11.721 mW).

Report lines
------------

::

  SIGNOFF PASS sdf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... power_mw=11.555 period_ns=8.51 setup_slack_ns=0.2625 hold_slack_ns=0.054026 ...
  SIGNOFF PASS sdf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: ... power_mw=51.889 period_ns=8.51 setup_slack_ns=1.2851 hold_slack_ns=0.089212 ...
  CURRENT DENSITY PASS sdf_part: worst 10.32% of the limit, VDD Metal1 at (854.91, 650.16) to (855.17, 650.16)
  CURRENT DENSITY PASS sdf_top: worst 11.08% of the limit, VSS Metal1 at (6905.35, 660.76) to (6905.52, 661.17)

Not met or not checked
----------------------

- ``make chain-report`` fails: in 21 of the 22 spare sets the clock arrives after its chain predecessor's,
  by 0.205 to 0.715 ns (slow) and 0.020 to 0.273 ns (fast). It stays listed in ``signoff/pending``.
- The flow's own report of the routed partition at the fast corner reads a hold slack of -0.000 ns on
  ``lane_out_valid[1]``, an output port timed against a clock pin inside the partition. Sign-off, with its
  own extraction and corner, reads +0.054 ns as the worst hold slack, and flat timing +0.054 ns.
- The partition's hold slack of +0.054 ns is met but still under the flow's repair margin of 0.1 ns.
- The top's sign-off on form 3 was stopped after its mutant check, every check up to there having passed, to
  lay out form 4. Forms 1 to 3 were not signed off whole.
