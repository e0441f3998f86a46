# Synthesis script: gatesyn synth.tcl TOP OUTDIR SDC FILELIST [NAME=VALUE ..]
lassign $argv top out_dir sdc_file file_list
set parameters [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)

# libraries, slow corner first for the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# hardened blocks of a higher level
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
  }
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops are swapped in by the layout flow, so synthesis maps to plain flops only.
# The clock gate is instantiated by its wrapper and stays.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# register rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set files [split [string trim [read [open $file_list]]] "\n"]
foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top $top -ignore_assertions $files

# The constraints source the sign-off command's SDC procedures.
read_sdc -read_dir /opt/signoff $sdc_file
set_thread_count $::env(NUM_CORES)
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv

set all_cells [get_cells *]
set macros [get_cells * -filter "is_macro==true"]
set buffers [get_cells * -filter "is_buffer==true"]
set ties [get_cells * -filter "ref_name=~sg13g2_tie*"]
set flops [get_cells * -filter "ref_name=~sg13g2_*df*"]
set counts [open $out_dir/counts.txt w]
puts $counts "cells [llength $all_cells]"
puts $counts "macros [llength $macros]"
puts $counts "flops [llength $flops]"
puts $counts "buffers [llength $buffers]"
puts $counts "ties [llength $ties]"
puts $counts "logic [expr {[llength $all_cells] - [llength $macros] - [llength $buffers] - [llength $ties]}]"
set area 0.0
foreach cell $all_cells {
  set area [expr {$area + [get_property $cell area]}]
}
puts $counts "area_um2 [format %.1f $area]"
close $counts

write_netlist $out_dir/$top.v
