# Mean clock insertion of the routed partition at one corner, for a few slews at its clock pins
source [file join [file dirname [info script]] .. sdf_part corner_libs.tcl]
set corner $::env(STAGE_CORNER)

foreach lib [corner_libs $::env(PLATFORM_DIR) $corner] {
  read_liberty $lib
}
read_db $::env(PART_FINAL)/sdf_part.odb
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

set out [open $::env(REPORT_OUT) w]
foreach slew {0.03 0.05 0.1 0.2 0.4} {
  set_input_transition $slew [get_ports {core_clk ring_clk}]
  puts $out [format "%s %s %.3f %.4f" $corner core_clk $slew [mean_clock_arrival core_clk]]
  puts $out [format "%s %s %.3f %.4f" $corner ring_clk $slew [mean_clock_arrival ring_clk]]
}
close $out
