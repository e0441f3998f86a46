Whole make signoff, commit 2a6b5c0
==================================

Commit 2a6b5c0 held the release 1.6 RTL and flows with clock trees of buffer families, whose partition
missed its power targets. Commit 7996a83, with trees of inverter pairs, replaced it as release 1.6 (run
record "Whole make signoff, release 1.6"). This run built both levels from the committed RTL, flows and
constraints, and ran the sign-off command at each level and the project's own checks. The uninterrupted
``make signoff`` from a clean clone of 2a6b5c0 with an empty build folder, HOME set and the default of four
threads ran from 00:52 to 01:52, 3,599 s. It built the layouts of the working build, DEF for DEF:

=============  =============
Layout         DEF (SHA-256)
=============  =============
``sdf_part``   a168a87010f0
``sdf_top``    a639ccebb473
=============  =============

Its steps, as it printed them::

  --- layouts passed
  --- signoff_part passed: SIGNOFF PASS sdf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  --- class_table FAILED, last lines of build/signoff_logs/class_table.log:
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
  --- chains passed
  --- decap passed
  --- handoff passed
  --- abstract passed
  failed: class_table
  29 passed, 1 failed, wall time 3599 s, commit 2a6b5c0

The class table fails on the partition's power, a miss that ``signoff/pending`` listed at that commit:

::

  sdf_part power (mW), baseline 11.6579 + spare and decap 11.8908 11.6836  missed
  sdf_top power (mW), baseline 6.5000 + spare and decap    5.6573  6.5274     met
  design power (mW), baseline 54.4147 + spare and decap   53.2205 54.5447     met
  design standard cells                                    91,624  95,000     met

Sign-off's verdicts and main figures:

::

  SIGNOFF PASS sdf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    power_mw=11.891 setup_slack_ns=0.28096 hold_slack_ns=0.038626 cell_area_um2=4.6372e+05
  SIGNOFF PASS sdf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    power_mw=53.221 setup_slack_ns=1.2101 hold_slack_ns=0.099731 cell_area_um2=3.4421e+05

The lock check had nothing to compare in this clone, which has no locked copy beside it, so it reads not
applicable. On the working build of the same layouts it passes 3 of 3 items at both levels. Every figure
equals the record in runs/signoff.csv, which sign-off wrote on the working build (``--record``) and the
record check compared here. The hand-off set holds 25 files (SHA256SUMS c9e858eb4a38 in this run).

The run took 759 s longer than release 1.5's. It has two more own steps (the reset-skew tests and the
cut-write test), and its floorplan step also checks the placed partition with its planted cases; the
time of each step was not compared. CI (``.ci/run``, a clean clone of 6523157,
the same RTL, flows, constraints and tests, HOME unset) passed 21 of 21 steps in about 32 minutes.
