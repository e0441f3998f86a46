#!/bin/bash
# The top floorplan check must pass the placed top and fail each broken copy of it.
# check_floorplan_top.sh PLACED_DEF CONFIG PART_LEF WORK_DIR
set -uo pipefail
placed=$1
config=$2
part_lef=$3
work=$4
root=$(dirname "$0")/..
check=$root/scripts/check_floorplan_top.tcl
mkdir -p "$work"

# run_check DEF CONFIG, with the log beside the DEF
run_check() {
  TOP_DEF=$1 TOP_CONFIG=$2 TOP_FLOW_DIR=$root/flow/sdf_top PART_LEF=$part_lef \
    openroad -exit -no_init -threads 4 "$check" > "${1%.def}.log" 2>&1
}

status=0
cp "$placed" "$work/placed.def"
if run_check "$work/placed.def" "$config"; then
  echo "pass: placed top"
else
  echo "FAIL: the placed top does not pass"
  status=1
fi

# east edge of the die, less 0.36 um, for a pin moved there
east_x=$(awk '/^DIEAREA/ {print $7 - 360; exit}' "$placed")
test -n "$east_x" || { echo "FAIL: no DIEAREA in $placed"; exit 1; }

# Each case: name, the file it breaks, the message the check must give, and a sed edit of that file.
cases=(
  "partition_mirrored|def|u_part2 is MY, not R0|s/^\\(    - u_part2 sdf_part + FIXED ( [0-9]* [0-9]* )\\) N ;/\\1 FN ;/"
  "partition_low|def|u_part0 is at (20.16, 7.68), not at the planned|s/^\\(    - u_part0 sdf_part + FIXED ( [0-9]*\\) 8160 )/\\1 7680 )/"
  "channel_wide|def|channel from u_part2 to u_part3 is 20.92 um|s/^\\(    - u_part3 sdf_part + FIXED ( \\)5176080/\\15177080/"
  "channel_row|def|row CHANNEL_ROW .* runs over the partitions or channels|/^ROW ROW_0 /a ROW CHANNEL_ROW CoreSite 1718880 400680 N DO 41 BY 1 STEP 480 0 ;"
  "south_row_cell|def|cell [^ ]* (sg13g2_[^ ]*) in the south row serves no block port|0,/^    - [^ ]* sg13g2_[^ ]* + PLACED /s/^\\(    - [^ ]* sg13g2_[^ ]* + PLACED \\)( [0-9]* [0-9]* ) [NSEWF]* ;/\\1( 1000080 3780 ) N ;/"
  "strip_cell|def|cell _[0-9]*_ (sg13g2_[^ ]*) in the west strip is no tie cell of u_part0|0,/^    - _[0-9]*_ sg13g2_[^ ]* + PLACED /s/^\\(    - _[0-9]*_ sg13g2_[^ ]* + PLACED \\)( [0-9]* [0-9]* ) [NSEWF]* ;/\\1( 960 400680 ) N ;/"
  "block_port_east|def|block pin blk3_amp\\[7\\] is on Metal2 on the east edge|/^    - blk3_amp\\[7\\] + NET/,/FIXED/s/FIXED ( [0-9]* [0-9]* ) N/FIXED ( $east_x 300000 ) N/"
  "signal_top_metal2|def|net core_rst_n has [0-9]* shapes on TopMetal2|/^    - core_rst_n ( PIN/s/ + USE SIGNAL ;/ + ROUTED TopMetal2 ( 7400000 590400 ) ( 7510000 * ) + USE SIGNAL ;/"
  "buffer_unfixed|def|buffer [^ ]* of blk[0-9]_[^ ]* is PLACED, not fixed|0,/+ FIXED ( [0-9]* 3780 )/s/+ FIXED ( \\([0-9]*\\) 3780 )/+ PLACED ( \\1 3780 )/"
  "region_rows_cut|def|top region utilization [0-9.]* % lies outside|/^ROW TOP_ROW_2[0-9][0-9] /d"
  "chain_cut|def|chain [0-9] reaches nothing where u_part3/scan_ret_out\\[[0-9]\\] should drive it|0,/ SCD ) /s/ ( [^()]* SCD )//"
  "return_path_cut|def|chain 4 reaches nothing where u_part2/scan_ret_out\\[4\\] should drive it|s/ ( u_part3 scan_ret_in\\[4\\] )//"
  "routing_layer|config|setting MAX_ROUTING_LAYER is not TopMetal1|s/^export MAX_ROUTING_LAYER = TopMetal1$/export MAX_ROUTING_LAYER = TopMetal2/"
)
for entry in "${cases[@]}"; do
  IFS='|' read -r name target message edit <<< "$entry"
  case_config=$config
  if [ "$target" = def ]; then
    sed -e "$edit" "$placed" > "$work/$name.def"
    changed=$work/$name.def
    original=$placed
  else
    sed -e "$edit" "$config" > "$work/$name.mk"
    changed=$work/$name.mk
    original=$config
    case_config=$work/$name.mk
    cp "$placed" "$work/$name.def"
  fi
  if cmp -s "$original" "$changed"; then
    echo "FAIL: $name: the edit changed nothing"
    status=1
  elif run_check "$work/$name.def" "$case_config"; then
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
