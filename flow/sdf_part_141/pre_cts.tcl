# Clock tree without the spare sets: their clock gates leave the clock nets while it is built
source $::env(PART_BASE_FLOW)/pre_cts.tcl

set ::spare_set_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_clock_gate [$inst getName]]} {
    set clock [[[$inst findITerm CLK] getNet] getName]
    [$inst findITerm CLK] disconnect
    lappend ::spare_set_gates [list $inst $clock]
  }
}
utl::info FLW 999 "Took [llength $::spare_set_gates] spare clock gates off their clock nets."
