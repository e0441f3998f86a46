Whole make signoff, release 1.5
===============================

Release 1.5 is commit 63d6784: both levels built from the committed RTL, flows and constraints, the
sign-off command at each level and the project's own checks. The uninterrupted ``make signoff`` from a
clean clone of 63d6784 with an empty build folder, HOME set and the default of four threads ran from 21:50
to 22:40, 2,840 s. It built the layouts of the working build, DEF for DEF:

=============  =============
Layout         DEF (SHA-256)
=============  =============
``sdf_part``   807431f7b0ca
``sdf_top``    ee38ad325a7c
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
  --- feeder_hold passed
  --- lane_latency passed
  --- epoch_rebase passed
  --- floorplan passed
  --- chains passed
  --- decap passed
  --- handoff passed
  --- abstract passed
  failed: class_table
  27 passed, 1 failed, wall time 2840 s, commit 63d6784

The class table fails on the partition's power, the release's listed miss:

::

  sdf_part power (mW), baseline 11.6579 + spare and decap 11.7330 11.6848  missed
  sdf_top power (mW), baseline 6.5000 + spare and decap    5.9259  6.5278     met
  design power (mW), baseline 54.4147 + spare and decap   52.8577 54.5500     met
  design standard cells                                    91,304  95,000     met

Sign-off's verdicts and main figures:

::

  SIGNOFF PASS sdf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    power_mw=11.733 setup_slack_ns=0.15953 hold_slack_ns=0.053205 cell_area_um2=4.6273e+05
  SIGNOFF PASS sdf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    power_mw=52.858 setup_slack_ns=1.0388 hold_slack_ns=0.099795 cell_area_um2=3.4785e+05

The lock check had nothing to compare in this clone, which has no locked copy beside it, so it reads not
applicable. On the working build of the same commit it passes 3 of 3 items at both levels. Every figure
equals the record in runs/signoff.csv, which sign-off wrote on the working build (``--record``) and
the record check compared here. The hand-off set holds 25 files (SHA256SUMS 7b81b70cdc32 in this run).

A first clean run, of commit 3700bbb, stopped at the partition's extraction, which ran sign-off before
the bench copy that both levels' configurations name had been written; commit 63d6784 writes it first.
CI (``.ci/run``, a clean clone of 63d6784, HOME unset) passed 18 of 18 steps.
