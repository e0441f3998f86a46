# Spare branch, ring set and clock root delay after the tree, then the repair of release 1.2
source $::env(PART141_FLOW_DIR)/spare_branch.tcl
source $::env(PART141_FLOW_DIR)/clock_root.tcl

set core_gates {}
foreach entry $::spare_set_gates {
  lassign $entry inst clock
  if {$clock eq "ring_clk"} {
    spare_branch::ring_tap $inst
  } else {
    lappend core_gates $inst
  }
}
spare_branch::build $core_gates

# The root cells bring the mean register arrival back to release 1.2's at this stage, which the
# frozen top's clock ladder was trimmed to. The routed layout trims them again.
clock_root::insert
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_root::choose $::env(PART_ROOT_TARGET) $::env(PART_ROOT_BUFFERS) $::env(PART_ROOT_DELAYS)
foreach name $clock_root::cells {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}

source $::env(PART_BASE_FLOW)/post_cts.tcl
