# Spare branch and ring set after the tree, then the repair
source [file join [file dirname [info script]] spare_branch.tcl]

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
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] post_cts.tcl]
