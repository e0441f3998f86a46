#!/bin/bash
# Proves a synthesized netlist equal, from reset, to the RTL of a file list (an earlier release or its own).
# equivalence_rtl.sh WORK_DIR JOB GOLDEN_TOP FILE_LIST NETLIST STAGES_DIR
set -euo pipefail
work_dir=$1
job=$(realpath "$2")
golden_top=$3
file_list=$(realpath "$4")
netlist=$(realpath "$5")
stages=$(realpath "$6")
platform=${PLATFORM_DIR:?}
library="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work_dir"
cd "$(realpath "$work_dir")"
rm -rf in report.json eqcheck.log
mkdir in
cp -r "$stages" in/stages
cp "$netlist" in/netlist.v

gatesyn ref --top "$golden_top" --ignore-assertions --lib "$library" --findings findings.txt \
  -o in/reference.v $(cat "$file_list")

sed -e "s|@LIBERTY@|'$library'|" -e "s|@GOLDEN_TOP@|$golden_top|" -e "s|@THREADS@|${NUM_CORES:-4}|" \
  "$job" > job.yaml

# The checker exits 1 on a difference and 2 without an answer, which the callers must tell apart.
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: equal" ;;
  1) echo "equivalence: not equal" ;;
  *) echo "equivalence: no answer, status $status" ;;
esac
exit $status
