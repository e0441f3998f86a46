#!/bin/bash
# The floorplan check must pass the placed partition and fail each broken copy of it.
# check_floorplan.sh PLACED_DEF CONFIG WORK_DIR
set -uo pipefail
placed=$1
config=$2
work=$3
check=$(dirname "$0")/../scripts/check_floorplan.tcl
mkdir -p "$work"

run_check() {
  PART_DEF=$1 PART_CONFIG=$config openroad -exit -no_init "$check" > "${1%.def}.log" 2>&1
}

status=0
cp "$placed" "$work/placed.def"
if run_check "$work/placed.def"; then
  echo "pass: placed partition"
else
  echo "FAIL: the placed partition does not pass"
  status=1
fi

# Each case: name, the message the check must give, and a sed edit of the DEF.
cases=(
  "table_r0|table map .* is R0, not MX|0,/RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED/s/\\( RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\\) FS/\\1 N/"
  "west_pin_moved|is not at the height and layer of|/^    - lane_in_data\\[5\\] /,/FIXED/s/FIXED ( \\([0-9]*\\) \\([0-9]*\\) )/FIXED ( \\1 1000 )/"
  "chain_cut|chain [0-9] does not start at scan_in|0,/ SCD ) /s/ ( [^()]* SCD )//"
)
for entry in "${cases[@]}"; do
  IFS='|' read -r name message edit <<< "$entry"
  sed -e "$edit" "$placed" > "$work/$name.def"
  if cmp -s "$placed" "$work/$name.def"; then
    echo "FAIL: $name: the edit changed nothing"
    status=1
  elif run_check "$work/$name.def"; then
    echo "FAIL: $name: the check passed a broken floorplan"
    status=1
  elif grep -q "FAIL: .*$message" "$work/$name.log"; then
    echo "pass: $name fails as it should"
  else
    echo "FAIL: $name: the check failed without naming the fault"
    status=1
  fi
done
exit $status
