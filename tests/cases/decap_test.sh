#!/bin/bash
# The decap check must pass a routed layout and fail each planted fault. The utilization checks
# must read the same with and without fill and decap, and otherwise when decap counts as logic.
# decap_test.sh LEVEL ROUTE_DIR WORK_DIR, with PNR, OPENROAD, PLATFORM_DIR and, for the top, PART_VIEWS
set -uo pipefail
level=$1
route=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
passed=0
failed=0
pass() {
  echo "pass: $*"
  passed=$((passed + 1))
}
fail() {
  echo "FAIL: $*"
  failed=$((failed + 1))
}

for input in "$route/$level.odb" "$route/decap.txt"; do
  test -s "$input" || { echo "FAIL: no $input; route the layout first"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
STAGE_ODB=$route/$level.odb DECAP_RECORD=$route/decap.txt CASE_OUT=$work \
  $PNR "$root/tests/cases/decap_plant.tcl" > "$work/plant.log" 2>&1 \
  || { tail -3 "$work/plant.log"; echo "FAIL: the planted copies were not written"; exit 1; }

# Post-route check
while read -r name message; do
  if [[ -z $name || $name == \#* ]]; then
    continue
  fi
  STAGE_ODB=$work/$name.odb DECAP_RECORD=$route/decap.txt DECAP_STAGE="the test" \
    $PNR "$root/flow/sdf_part/decap.tcl" > "$work/check_$name.log" 2>&1
  result=$?
  if [[ $message == pass ]]; then
    if ((result == 0)) && grep -q 'FLW-0983' "$work/check_$name.log"; then
      pass "$name: the decap check passes"
    else
      fail "$name: the decap check fails the routed layout"
    fi
  elif ((result == 0)); then
    fail "$name: the decap check passes a planted fault"
  elif grep -Eq "FLW-0982.*$message" "$work/check_$name.log"; then
    pass "$name: the decap check fails ($message)"
  else
    fail "$name: the decap check fails, but not with '$message'"
  fi
done < "$root/tests/cases/decap_faults.txt"

# A platform whose LEF gives the decap cells the class of logic cells
mkdir -p "$work/platform/lef"
for lef in "$PLATFORM_DIR"/lef/*.lef; do
  ln -s "$lef" "$work/platform/lef/"
done
rm "$work/platform/lef/sg13g2_stdcell.lef"
sed '/^MACRO sg13g2_decap_[48]$/,/^END sg13g2_decap_[48]$/s/CLASS CORE SPACER/CLASS CORE/' \
  "$PLATFORM_DIR/lef/sg13g2_stdcell.lef" > "$work/platform/lef/sg13g2_stdcell.lef"
if [[ $(grep -c 'CLASS CORE SPACER' "$work/platform/lef/sg13g2_stdcell.lef") -ne \
      $(($(grep -c 'CLASS CORE SPACER' "$PLATFORM_DIR/lef/sg13g2_stdcell.lef") - 2)) ]]; then
  echo "FAIL: the LEF edit did not reach both decap cells"
  exit 1
fi

# figure CHECK VARIANT PLATFORM: the utilization line that the check prints for one planted copy
figure() {
  local check=$1 variant=$2 platform=$3 log=$work/${1}_$2_$(basename "$3").log
  case $check in
    utilization)
      PLATFORM_DIR=$platform UTILIZATION_DEF=$work/$variant.def UTILIZATION_OUT=$log.txt \
        $PNR "$root/signoff/utilization.tcl" > "$log" 2>&1
      grep '^utilization_pct' "$log" ;;
    check_floorplan)
      PLATFORM_DIR=$platform PART_DEF=$work/$variant.def PART_CONFIG=$root/flow/sdf_part/config.mk \
        $OPENROAD "$root/scripts/check_floorplan.tcl" > "$log" 2>&1
      grep '^utilization ' "$log" ;;
    check_floorplan_top)
      PLATFORM_DIR=$platform TOP_DEF=$work/$variant.def TOP_CONFIG=$root/flow/sdf_top/config.mk \
        TOP_FLOW_DIR=$root/flow/sdf_top PART_LEF=$PART_VIEWS/sdf_part.lef \
        $OPENROAD "$root/scripts/check_floorplan_top.tcl" > "$log" 2>&1
      grep '^top region: .* planned' "$log" ;;
    place_checks)
      mkdir -p "$work/$variant"
      ln -sf "$work/$variant.odb" "$work/$variant/3_place.odb"
      PLATFORM_DIR=$platform SIGNOFF_MODE=func TOP_RESULTS=$work/$variant TOP_OUT=$work/$variant PART_VIEWS=$PART_VIEWS \
        SDC_FILE=$root/constraints/sdf_top.sdc $PNR "$root/flow/sdf_top/place_checks.tcl" > "$log" 2>&1
      grep '^top region: ' "$log" ;;
  esac
}

# Each check reads the layout with fill and decap (spacers), without them (bare), and with decap as
# logic cells (from the edited LEF, or in the database for the check that reads one).
if [[ $level == sdf_part ]]; then
  checks="utilization check_floorplan"
else
  checks="check_floorplan_top place_checks"
fi
for check in $checks; do
  bare=$(figure "$check" bare "$PLATFORM_DIR")
  spacers=$(figure "$check" spacers "$PLATFORM_DIR")
  if [[ $check == place_checks ]]; then
    as_logic=$(figure "$check" decap_as_logic "$PLATFORM_DIR")
  else
    as_logic=$(figure "$check" spacers "$work/platform")
  fi
  if [[ -z $bare || -z $spacers || -z $as_logic ]]; then
    fail "$check: no utilization line (logs in $work)"
  elif [[ $bare != "$spacers" ]]; then
    fail "$check: '$spacers' with fill and decap, '$bare' without"
  elif [[ $as_logic == "$bare" ]]; then
    fail "$check: decap counted as logic still reads '$bare'"
  else
    pass "$check: '$bare' with and without fill and decap, '$as_logic' with decap as logic"
  fi
done

echo "$level decap tests: $passed passed, $failed failed"
((failed == 0))
