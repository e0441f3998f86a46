Whole make signoff, release 1.7
===============================

Release 1.7 is commit 4e7f98f: both levels built from the committed RTL, flows and constraints, the
sign-off command at each level and the project's own checks. The uninterrupted ``make signoff`` from a clean
clone of 4e7f98f with an empty build folder, HOME set and the default of four threads ran from 07:28 to
08:49, 4,807 s. It built the layouts of the working build, DEF for DEF:

=============  =============
Layout         DEF (SHA-256)
=============  =============
``sdf_part``   136f3ba6548f
``sdf_top``    4fc4333700a4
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
  --- floorplan passed
  --- chains FAILED, last lines of build/signoff_logs/chains.log:
  --- decap passed
  --- handoff passed
  --- abstract passed
  29 passed, 1 failed, wall time 4807 s, commit 4e7f98f

Sign-off's verdicts and main figures:

::

  SIGNOFF PASS sdf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    power_mw=11.555 setup_slack_ns=0.2625 hold_slack_ns=0.054026 cell_area_um2=4.5913e+05
  SIGNOFF PASS sdf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    power_mw=51.889 setup_slack_ns=1.2851 hold_slack_ns=0.089212 cell_area_um2=3.4566e+05

The class table meets every target:

::

  sdf_part power (mW), baseline 11.6579 + spare and decap 11.5551 11.6838     met
  sdf_top power (mW), baseline 6.5000 + spare and decap    5.6683  6.5282     met
  design power (mW), baseline 54.4147 + spare and decap   51.8885 54.5465     met
  design standard cells                                    91,219  95,000     met

One own step failed, chains. In 21 of the 22 spare sets the clock arrives after its chain predecessor's, by
0.205 to 0.715 ns at the slow corner and 0.020 to 0.273 ns at the fast corner, where the report wants it to
lead::

  FAIL: spare set 0 clock 2.136 ns is later than its predecessor's 1.890 ns
  chain_report slow: 21 failures
  FAIL: spare set 0 clock 0.890 ns is later than its predecessor's 0.798 ns
  chain_report fast: 21 failures

The spare branch stands outside the main tree's balance and was built for the buffer tree of release 1.5.
Sign-off's hold check in mode shift passes. This is listed in ``signoff/pending`` and open.

The floorplan step, whose planted case was mended after release 1.6's run, passed here in a clean checkout.
The reset-skew step ran all seven cases on this RTL and on the RTL before each repair. The lock check had
nothing to compare in this clone, which has no locked copy beside it, so it reads not applicable. On the
working build of the same layouts it passes 3 of 3 items at both levels. Every figure equals the record in
runs/signoff.csv, which sign-off wrote on the working build (``--record``) and the record check compared
here. The hand-off set holds 25 files (SHA256SUMS ac00f442d9e0 in this run). CI (``.ci/run``, a clean clone
of 4e7f98f, HOME unset) passed 21 of 21 steps in about 47 minutes, run beside this one.
