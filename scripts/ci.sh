#!/bin/bash
# Landing checks: each step runs even when an earlier one failed, and the last line counts them.
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED, last lines of $out/$name.log:"
    tail -25 $out/$name.log
  fi
}

# function: model, testbench with mutants and coverage on the bench copy, lane latency
step model make model
step top_function bash -c 'make eco && signoff run signoff/sdf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top_function'
step part_function bash -c 'make eco && signoff run signoff/sdf_part.toml --only lock,design --out build/ci/part_function'
step lane_latency make lane-latency
step reset_x_rtl make reset-x-rtl
step reset_flight make test-reset-flight
step ack_reset make test-ack-reset
step rtl_repairs make test-rtl-repairs
step reset_skew make test-reset-skew
step ring_reset_frame make test-ring-reset-frame
step feeder_hold make test-feeder-hold
step epoch_rebase make test-epoch-rebase-rtl test-epoch-rebase-check

# own checks that need no layout: current density on its committed case
step current_density make test-current-density

# partition flow through placement with its placement checks, equivalence with the RTL, the floorplan and
# scan targets on the placed design, early sign-off
step part_flow make ci-flow
step part_floorplan make check-floorplan-part test-check-floorplan-part
step part_early signoff run signoff/sdf_part.toml --early build/sdf_part/place/sdf_part.def --out $out/part_early

# top placed on the partition's views, early sign-off
step top_place make place-top
step feed_points make test-feed-points
step top_floorplan make check-floorplan-top test-check-floorplan-top
step spare_faults make test-spare-hold
step top_early signoff run signoff/sdf_top.toml --early build/sdf_top/place/sdf_top.def --out $out/top_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test $failed -eq 0
