#!/bin/bash
# Full sign-off from the committed files: layouts of both levels, the sign-off command at each level,
# then the project's own scripts. Every step runs, and the last line counts them.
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

# the bench copy that both levels' sign-off reads, then the layouts and views of both levels
step layouts make eco views

# the sign-off command, partition first, since the top's run reads the partition's verdict
# Only SIGNOFF PASS counts: OPEN and PARTIAL also exit 0.
step signoff_part bash -c 'signoff run signoff/sdf_part.toml | tee /dev/stderr | grep -q "^SIGNOFF PASS"'
step signoff_top bash -c 'signoff run signoff/sdf_top.toml | tee /dev/stderr | grep -q "^SIGNOFF PASS"'

# power, placed cells and area by class from the sign-off power reports, against the design's targets
step class_table make class-table
step class_table_checks make test-class-table
step gate_activity make gate-activity
step power_corners make power-corners test-power-corners

# average DC current density of both levels' supply grids
step current_density make current-density test-current-density

# the project's own checks on the final layouts and netlists
step feed_points make feed-points test-feed-points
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
step rtl_repairs make test-rtl-repairs
step reset_skew make test-reset-skew
step ring_reset_frame make test-ring-reset-frame
step feeder_hold make test-feeder-hold
step lane_latency make lane-latency lane-latency-netlist
step epoch_rebase make test-epoch-rebase test-epoch-rebase-check
step floorplan make check-floorplan-part test-check-floorplan-part check-spare-sets test-check-spare-sets \
  check-floorplan-top test-check-floorplan-top
step chains make chain-report test-chain-report
step decap make test-decap

# hand-off set from the signed-off layouts and their extractions
step handoff make handoff
step abstract make test-abstract-obstructions

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed, wall time $SECONDS s, commit $(git rev-parse --short HEAD)"
test $failed -eq 0
