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
  "spare_set_short|17 complete spare sets, not 18|s/^\\(    - spare_3_gate_0 \\)sg13g2_inv_1 /\\1sg13g2_inv_2 /"
  "spare_flop_unchained|spare flop spare_1_flop_3 is on no core_clk chain|s/ ( spare_1_flop_3 Q )//"
  "spare_input_floating|spare gate spare_0_gate_0 (sg13g2_inv_1) input A is not tied low|s/ ( spare_0_gate_0 A )//"
  "spare_coverage|spare coverage [0-9.]* um lies over 300 um|/^    - spare_5_/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 696960 176400 )/"
  "spare_gate_open|spare clock gate spare_2_clock_gate does not take scan_en on GATE|s/ ( spare_2_clock_gate GATE )//"
  "spare_flop_unclocked|spare flop spare_2_flop_2 is not clocked by spare_2_clock_gate|s/ ( spare_2_flop_2 CLK )//"
  "spare_data_floating|spare flop spare_2_flop_3 has its D input not tied low|s/ ( spare_2_flop_3 D )//"
  "spare_reset_free|spare flop spare_2_flop_1 is not held in reset by scan_en|s/ ( spare_2_flop_1 RESET_B )//"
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
