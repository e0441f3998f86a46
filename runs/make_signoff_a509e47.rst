Whole make signoff, release 1.4
===============================

The release 1.4 layouts are those of commit a509e47: release 1.2's two levels and the release 1.3 ECO
built again from the committed files, and the release 1.4 partition (``flow/sdf_part_14``) under the
unchanged release 1.3 top. The working build of that commit and its clean ``make signoff`` built the same
layouts:

=============================  =============  ==========================================================
Layout                         DEF (SHA-256)  Source
=============================  =============  ==========================================================
``sdf_part`` (release 1.2)     da6853a91632   released, checked by hash
``sdf_top`` (release 1.2)      f397ce629e6d   released, checked by hash
``sdf_top`` (release 1.3)      eb3ecf46458d   released, checked by hash; also ``sdf_top_14``'s DEF
``sdf_part`` (release 1.4)     1d68ea125e99   built by the flow of a509e47
=============================  =============  ==========================================================

Sign-off on the working build::

  SIGNOFF PASS sdf_part_14: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL sdf_top_14 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt,
  faults, record
    error run: frozen.start is the final layout itself

The frozen check and its goals are listed as tool items in ``signoff/pending``, so the run gives SIGNOFF
OPEN with those two rows. Own steps on the working build: the floorplan and chain checks, the slot chain
wires, the abstract, landing and GDS compares with their planted cases, scan shift at both levels,
reset-X, lane latency (7, 6, 5 and 4 cycles), the directed rebase test, the class table, power at three
corners for releases 1.3 and 1.4, current density, flat timing, capture timing, clock slew, utilization,
feed points, decap and the planted cases of the release 1.4 checks passed; the clock insertion compare
and the flat clock report failed on the listed insertion miss.

The uninterrupted ``make signoff`` from a clean clone of a509e47 with an empty build folder and the default
of four threads ran from 00:01 to 02:30, 8,904 s. Its steps, as it printed them::

  --- layouts passed
  --- signoff_part passed: SIGNOFF PASS sdf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- signoff_top passed: SIGNOFF PASS sdf_top: 31 passed; not applicable: frozen, rebuilt, faults
  --- eco_layout passed
  --- signoff_top_eco passed: SIGNOFF PASS sdf_top_eco: 32 passed; not applicable: rebuilt, faults
  --- class_table FAILED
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
  --- layouts_14 passed
  --- signoff_part_14 passed: SIGNOFF PASS sdf_part_14: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- gds_top_14 passed
  --- signoff_top_14 FAILED
  --- lef_compare_14 passed
  --- gds_compare_14 passed
  --- landing_14 passed
  --- clock_insertion_14 FAILED
  --- slot_wires_14 passed
  --- floorplan_14 passed
  --- chains_14 passed
  --- class_table_14 passed
  --- power_corners_13 passed
  --- power_corners_14 passed
  --- current_density_14 passed
  --- flat_timing_14 passed
  --- capture_timing_14 passed
  --- clock_report_14 FAILED
  --- clock_slew_14 passed
  --- scan_shift_part_14 passed
  --- scan_shift_top_14 passed
  --- reset_x_14 passed
  --- lane_latency_14 passed
  --- epoch_rebase_14 passed
  --- utilization_14 passed
  --- feed_points_14 passed
  --- decap_14 passed
  --- test_checks_14 passed
  --- handoff passed
  --- abstract passed
  63 passed, 5 failed, wall time 8904 s, commit a509e47

The two class tables of releases 1.2 and 1.3 fail on release 1.2's listed partition power miss, as in
release 1.3's run; release 1.4's class table passes (11.677 mW against 11.721 and 11.684 mW, design
52.430 mW against 54.548 mW, 94,236 standard cells). ``signoff_top_14`` counts as failed because only
SIGNOFF PASS counts: the run is SIGNOFF OPEN on the two tool items of ``signoff/pending`` (frozen and its
goals) and passes its other 30 checks, its record included. ``clock_insertion_14`` and ``clock_report_14``
fail on the listed insertion miss (run record "Clock insertion and slot chains, release 1.4"); the flat
clock report's only offset over 0.05 ns is the top's registers against u_part3 at the slow corner::

  u_part1  less u_part0  core_clk   0.046 ns
  u_part2  less u_part1  core_clk  -0.040 ns
  u_part3  less u_part2  core_clk   0.025 ns
  top      less u_part3  core_clk  -0.070 ns
  FAIL: core_clk offset of -0.070 ns between top and u_part3, over 0.05 ns

``released_layouts`` found the three released DEFs by their hashes, and the release 1.4 partition that the
run built has DEF 1d68ea125e99, the working build's, so the figures of the release 1.4 records are this
run's. Flat timing reads setup +0.376 ns (func, slow) and hold +0.070 ns (func, fast)::

  func   slow      0.376     0.000    0.135     0.000  hold 0.524 block_ports
  func   fast      3.697     0.000    0.070     0.000  hold 0.092 block_ports

CI (``.ci/run`` on a clean clone of a509e47, HOME unset) passed 19 of 19 steps.
