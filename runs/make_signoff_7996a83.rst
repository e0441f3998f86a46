Whole make signoff, release 1.6
===============================

Release 1.6 is commit 7996a83: both levels built from the committed RTL, flows and constraints, with the
clock trees of inverter pairs, the sign-off command at each level and the project's own checks. The
uninterrupted ``make signoff`` from a clean clone of 7996a83 with an empty build folder, HOME set and
the default of four threads ran from 03:04 to 04:09, 3,908 s. It built the layouts of the working build,
DEF for DEF:

=============  =============
Layout         DEF (SHA-256)
=============  =============
``sdf_part``   d4bc7bf9e043
``sdf_top``    9feae8cb1577
=============  =============

Its steps, as it printed them::

  --- layouts passed
  --- signoff_part passed: SIGNOFF PASS sdf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  --- class_table passed
  --- class_table_checks passed
  --- gate_activity passed
  --- power_corners passed
  --- current_density passed
  --- feed_points passed
  --- flat_timing passed
  --- capture_timing passed
  --- clock_report passed
  --- clock_slew passed
  --- utilization passed
  --- scan_shift_part passed
  --- scan_shift_top passed
  --- reset_x passed
  --- reset_flight passed
  --- ack_reset passed
  --- rtl_repairs passed
  --- reset_skew passed
  --- ring_reset_frame passed
  --- feeder_hold passed
  --- lane_latency passed
  --- epoch_rebase passed
  --- floorplan FAILED, last lines of build/signoff_logs/floorplan.log:
  --- chains FAILED, last lines of build/signoff_logs/chains.log:
  --- decap passed
  --- handoff passed
  --- abstract passed
  failed: floorplan
  failed: chains
  28 passed, 2 failed, wall time 3908 s, commit 7996a83

Sign-off's verdicts and main figures:

::

  SIGNOFF PASS sdf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    power_mw=11.355 setup_slack_ns=0.28027 hold_slack_ns=0.014773 cell_area_um2=4.5899e+05
  SIGNOFF PASS sdf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    power_mw=51.118 setup_slack_ns=1.5467 hold_slack_ns=0.09812 cell_area_um2=3.4347e+05

The class table meets every target:

::

  sdf_part power (mW), baseline 11.6579 + spare and decap 11.3550 11.6839     met
  sdf_top power (mW), baseline 6.5000 + spare and decap    5.6984  6.5284     met
  design power (mW), baseline 54.4147 + spare and decap   51.1184 54.5470     met
  design standard cells                                    91,602  95,000     met

Two own steps failed:

- floorplan: one planted case of the spare set check, which moves the branch gate behind the tree's root,
  could not be drawn, because its edit named the root's output X and the root is now an inverter (output
  Y). Every check of the clean layouts in that step passed (placed and final partition, top). Commit
  b755a6b takes the pin from the clean DEF, and the whole step (its six make targets) then passed on the
  same layouts in the working build. It was not run again in a clean checkout.
- chains: every spare set's clock arrives after its chain predecessor's, by 0.002 to 0.794 ns at the slow
  corner and 0.128 to 0.324 ns at the fast corner (22 and 21 sets), where the report wants it to lead::

    FAIL: spare set 0 clock 2.327 ns is later than its predecessor's 1.813 ns
    chain_report slow: 22 failures
    chain_report fast: 21 failures

  The spare branch stands outside the main tree's balance and was built for the buffer tree, whose
  registers saw the clock about 0.9 ns later. Sign-off's hold check in mode shift passes (worst +0.073 ns
  at the fast corner). This is listed in ``signoff/pending`` and open.

The lock check had nothing to compare in this clone, which has no locked copy beside it, so it reads not
applicable. On the working build of the same layouts it passes 3 of 3 items at both levels. Every figure
equals the record in runs/signoff.csv, which sign-off wrote on the working build (``--record``) and the
record check compared here. The hand-off set holds 25 files (SHA256SUMS 5963df012da1 in this run). CI
(``.ci/run``, a clean clone of 7996a83, HOME unset) passed 21 of 21 steps in about 35 minutes.
