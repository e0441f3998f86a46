# Clock slots of u_part3 off the tree

# u_part3 takes core_clk on four pins, its own and the three slots that it forwards west. They get
# the delay chains of the slot ladder after the tree is built, so the tree builder must not see
# them, or it would balance them against the top's registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::clock_slot_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::clock_slot_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
utl::info FLW 910 "Took [expr {[llength $::clock_slot_pins] / 2}] partition clock pins off core_clk."
