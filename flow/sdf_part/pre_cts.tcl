# Feedthrough chains on a clock port are taken off the clock net while the tree is built, or the
# tree builder would hang them on a leaf and delay the forwarded clock by the whole tree.
set block [ord::get_db_block]
set ::clock_chain_inputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match feedthrough_* [$inst getName]]} {
        $inst setDoNotTouch 0
        $iterm disconnect
        lappend ::clock_chain_inputs [$bterm getName] $inst [[$iterm getMTerm] getName]
      }
    }
  }
}
utl::info FLW 950 "Took [expr {[llength $::clock_chain_inputs] / 3}] feedthrough chains off their clock nets."

# The spare sets' clock gates leave the clock nets too, and the spare branch takes them after the
# tree, outside its balance.
set ::spare_set_gates {}
foreach inst [$block getInsts] {
  if {[string match spare_*_clock_gate [$inst getName]]} {
    set clock [[[$inst findITerm CLK] getNet] getName]
    [$inst findITerm CLK] disconnect
    lappend ::spare_set_gates [list $inst $clock]
  }
}
utl::info FLW 999 "Took [llength $::spare_set_gates] spare clock gates off their clock nets."
