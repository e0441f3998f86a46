# Mean core_clk register arrival of a saved stage at the slow and the fast corner, in one session,
# with placement parasitics or with the corners' extractions
source $::env(PART141_FLOW_DIR)/../sdf_part/corner_libs.tcl
source $::env(PART141_FLOW_DIR)/clock_root.tcl

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $::env(PLATFORM_DIR) $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(TARGET_SPEF_SLOW)]} {
  read_spef -corner slow $::env(TARGET_SPEF_SLOW)
  read_spef -corner fast $::env(TARGET_SPEF_FAST)
} else {
  estimate_parasitics -placement
}

set arrivals [clock_root::arrivals]
set out [open $::env(TARGET_OUT) w]
puts $out [format "slow %.4f fast %.4f" [dict get $arrivals slow] [dict get $arrivals fast]]
close $out
