Whole make signoff, release 1.4.1
=================================

Release 1.4.1 is commit 06778ab: release 1.2's two levels and the release 1.3 ECO built again from the
committed files, and the release 1.4.1 partition (``flow/sdf_part_141``) under the unchanged release 1.3
top. The uninterrupted ``make signoff`` from a clean clone of 06778ab with an empty build folder, HOME set
and the default of four threads ran from 09:18 to 11:46, 8,902 s. It built these layouts:

=============================  =============  ==========================================================
Layout                         DEF (SHA-256)  Source
=============================  =============  ==========================================================
``sdf_part`` (release 1.2)     da6853a91632   released, checked by hash
``sdf_top`` (release 1.2)      f397ce629e6d   released, checked by hash
``sdf_top`` (release 1.3)      eb3ecf46458d   released, checked by hash; also ``sdf_top_141``'s DEF
``sdf_part`` (release 1.4.1)   1e66cbf2a2c9   built by the flow of 06778ab, the working build's
=============================  =============  ==========================================================

A first attempt of the same run, with HOME unset, stopped in the LVS of ``sdf_part``: the extraction
tool that sign-off's LVS runs exits with a segmentation fault when HOME is unset (seen on its own with an
empty script), and that attempt was stopped and started again with HOME set.

Its steps, as it printed them::

  --- layouts passed
  --- signoff_part passed: SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
  --- eco_layout passed
  --- signoff_top_eco passed: SIGNOFF PASS sdf_top_eco: 32 passed; not applicable: rebuilt, faults
  --- class_table FAILED
  -------
  --- gate_activity passed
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
  --- feeder_hold passed
  --- lane_latency passed
  --- floorplan passed
  --- decap passed
  --- changed_masks passed
  --- eco_paths passed
  --- eco_spares passed
  --- epoch_rebase passed
  --- eco_class_table FAILED
  -------
  --- eco_test_checks passed
  --- eco_current_density passed
  --- eco_flat_timing passed
  --- eco_capture_timing passed
  --- eco_clock_report passed
  --- eco_clock_slew passed
  --- eco_scan_shift_top passed
  --- eco_reset_x_top passed
  --- eco_lane_latency passed
  --- released_layouts passed
  --- layouts_141 passed
  --- signoff_part_141 passed: SIGNOFF PASS sdf_part_141: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- gds_top_141 passed
  --- signoff_top_141 passed: SIGNOFF PASS sdf_top_141: 32 passed; not applicable: rebuilt, faults
  --- lef_compare_141 passed
  --- gds_compare_141 passed
  --- landing_141 passed
  --- landing_markers_141 passed
  --- clock_insertion_141 passed
  --- slot_wires_141 passed
  --- floorplan_141 passed
  --- chains_141 passed
  --- class_table_141 passed
  --- power_corners_13 passed
  --- power_corners_141 passed
  --- current_density_141 passed
  --- flat_timing_141 passed
  --- capture_timing_141 passed
  --- clock_report_141 passed
  --- clock_slew_141 passed
  --- scan_shift_part_141 passed
  --- scan_shift_top_141 passed
  --- reset_x_141 passed
  --- lane_latency_141 passed
  --- epoch_rebase_141 passed
  --- utilization_141 passed
  --- feed_points_141 passed
  --- decap_141 passed
  --- test_checks_141 passed
  --- handoff passed
  --- abstract passed
  67 passed, 2 failed, wall time 8902 s, commit 06778ab

The two class tables of releases 1.2 and 1.3 fail on release 1.2's listed partition power miss, as in the
runs of releases 1.3 and 1.4. Every step of release 1.4.1 passes, the clock insertion compare with the
derived window and the flat clock report among them, and ``signoff/pending`` is empty. The sign-off
command gave::

  SIGNOFF PASS sdf_part_141: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sdf_top_141: 32 passed; not applicable: rebuilt, faults

Excerpts of the release 1.4.1 steps::

  u_part3.insertion                slow        2.7437      2.7120    -0.0317  met
  u_part3.insertion                fast        1.0881      1.1011    +0.0130  met
  PASS: 32 bounded figures within 0.014 ns of release 1.2 or the insertion window
  u_part1  less u_part0  core_clk   0.030 ns      (slow)   -0.019 ns (fast)
  u_part2  less u_part1  core_clk  -0.045 ns               -0.040 ns
  u_part3  less u_part2  core_clk   0.000 ns               -0.040 ns
  top      less u_part3  core_clk   0.024 ns               -0.009 ns
  PASS: build/sdf_top_141/final/sdf_top.def is byte for byte build/sdf_top_eco/final/sdf_top.def
  PASS: 310 judged at the landing shapes, 310 paired, 95 on a strip of their own chain net, 1 on another
        chain's strip over their own held wire, no failure
  sdf_part power (mW), baseline 11.6579 + spare and decap 11.6803 11.6840     met

The figures of the release 1.4.1 records were read on the working build of the same commit, whose
partition DEF is the run's. CI (``.ci/run`` on a clean clone of 06778ab, HOME unset) passed 19 of 19 steps.
