#!/bin/bash
# Full sign-off from the committed files: release 1.2's two levels, the release 1.3 top and the
# release 1.4.1 partition under it. Layouts, the sign-off command at each level, then the project's own
# scripts. Every step runs, and the last line counts them.
cd "$(dirname "$0")/.."
out=build/signoff_logs
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local verdict=""
  if "$@" > $out/$name.log 2>&1; then
    if [[ $name == signoff_* ]]; then
      verdict=$(grep -h '^SIGNOFF' $out/$name.log | tail -1)
    fi
    passed=$((passed + 1))
    echo "--- $name passed${verdict:+: $verdict}"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED, last lines of $out/$name.log:"
    tail -25 $out/$name.log
  fi
}

# layouts and views of both levels
step layouts make views

# the sign-off command, partition first, since the top's run reads the partition's verdict
# Only SIGNOFF PASS counts: OPEN and PARTIAL also exit 0.
step signoff_part bash -c 'signoff run signoff/sdf_part.toml | tee /dev/stderr | grep -q "^SIGNOFF PASS"'
step signoff_top bash -c 'signoff run signoff/sdf_top.toml | tee /dev/stderr | grep -q "^SIGNOFF PASS"'

# The release 1.3 ECO of the routed top and its sign-off come ahead of the hand-off, which carries
# the top views of both releases.
step eco_layout make eco synth-top-eco final-top-eco
step signoff_top_eco bash -c 'signoff run signoff/sdf_top_eco.toml | tee /dev/stderr | grep -q "^SIGNOFF PASS"'

# power, placed cells and area by class from the sign-off power reports, against the design's targets
step class_table make class-table
step gate_activity make gate-activity

# average DC current density of both levels' supply grids
step current_density make current-density


# the project's own checks on the final layouts and netlists
step feed_points make feed-points
step flat_timing make flat-timing
step capture_timing make capture-timing test-capture-timing
step clock_report make clock-report
step clock_slew make clock-slew
step utilization make utilization-part
step scan_shift_part make scan-shift-part
step scan_shift_top make scan-shift-top
step reset_x make reset-x-rtl reset-x-part reset-x-top
step reset_flight make test-reset-flight
step ack_reset make test-ack-reset
step feeder_hold make test-feeder-hold
step lane_latency make lane-latency lane-latency-netlist
step floorplan make check-floorplan check-floorplan-top
step decap make test-decap

# release 1.3: masks against release 1.2, the directed test, and our checks on the ECO's top
step changed_masks make changed-masks test-changed-masks
step eco_paths make eco-paths
step eco_spares make eco-spares
step epoch_rebase make test-epoch-rebase
step eco_class_table make eco-class-table
step eco_test_checks make eco-test-checks
step eco_current_density make eco-current-density
step eco_flat_timing make eco-flat-timing
step eco_capture_timing make eco-capture-timing
step eco_clock_report make eco-clock-report
step eco_clock_slew make eco-clock-slew
step eco_scan_shift_top make eco-scan-shift-top
step eco_reset_x_top make eco-reset-x-top
step eco_lane_latency make eco-lane-latency-netlist

# release 1.4.1: the partition again under the unchanged release 1.3 top
step released_layouts bash -c '
  for entry in build/sdf_part/final/sdf_part.def:da6853a91632 build/sdf_top/final/sdf_top.def:f397ce629e6d \
               build/sdf_top_eco/final/sdf_top.def:eb3ecf46458d; do
    file=${entry%%:*}; want=${entry#*:}
    got=$(sha256sum $file | cut -c1-12)
    echo "$file $got, released $want"
    test "$got" = "$want" || { echo "FAIL: $file is not the released layout"; exit 1; }
  done'
step layouts_141 make views-part-141
step signoff_part_141 bash -c 'signoff run signoff/sdf_part_141.toml | tee /dev/stderr | grep -q "^SIGNOFF PASS"'
step gds_top_141 make gds-top-141 test-gds-top-141
step signoff_top_141 bash -c 'signoff run signoff/sdf_top_141.toml | tee /dev/stderr | grep -q "^SIGNOFF PASS"'
step lef_compare_141 make lef-compare-141 test-lef-compare-141
step gds_compare_141 make gds-compare-141 test-gds-compare-141
step landing_141 make test-landing-shapes-141
step landing_markers_141 make landing-markers-141 test-landing-markers-141
step clock_insertion_141 make clock-insertion-141 test-clock-insertion-141
step slot_wires_141 make slot-wires-141 test-slot-wires-141
step floorplan_141 make check-floorplan-141 test-check-floorplan-141
step chains_141 make chain-report-141 test-chain-report-141
step class_table_141 make r141-class-table
step power_corners_13 make eco-power-corners
step power_corners_141 make r141-power-corners
step current_density_141 make r141-current-density
step flat_timing_141 make r141-flat-timing
step capture_timing_141 make r141-capture-timing
step clock_report_141 make r141-clock-report
step clock_slew_141 make r141-clock-slew
step scan_shift_part_141 make r141-scan-shift-part
step scan_shift_top_141 make r141-scan-shift-top
step reset_x_141 make r141-reset-x-part r141-reset-x-top
step lane_latency_141 make r141-lane-latency-netlist
step epoch_rebase_141 make r141-epoch-rebase
step utilization_141 make r141-utilization-part
step feed_points_141 make r141-feed-points
step decap_141 make r141-decap
step test_checks_141 make r141-test-checks

# hand-off set from the signed-off layouts and their extractions, every release
step handoff make handoff
step abstract make test-abstract-obstructions

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed, wall time $SECONDS s, commit $(git rev-parse --short HEAD)"
test $failed -eq 0
