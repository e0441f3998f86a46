#!/bin/bash
# Proves a placed netlist, scan held off, equal to the RTL.
# equivalence.sh WORK_DIR FILE_LIST NETLIST STAGES_DIR
set -euo pipefail
work_dir=$1
file_list=$(realpath "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")
tools_dir=$(dirname "$(realpath "$0")")
platform=${PLATFORM_DIR:?}

libraries=(
  "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work_dir"
cd "$(realpath "$work_dir")"
rm -rf in report.json eqcheck.log
mkdir in
cp -r "$stages" in/stages
cp "$netlist" in/netlist.v

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top sdf_part --ignore-assertions --remove-port scan_fwd_out \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  --findings findings.txt -o in/reference.v $(cat "$file_list")

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|${NUM_CORES:-4}|" \
  "$tools_dir/jobs/sdf_part.yaml" > job.yaml
eqcheck --config job.yaml
