# Antenna diodes at the input ports, and routing capacity by region
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# The partition's abstract carries no antenna values, so the top can't tell how much gate area
# hangs on an input and will not protect it. Each input net gets a diode beside its pin, which
# covers the top's wire that lands there.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], [$box yMin]))}]
  set diode [odb::dbInst_create $block $diode_master "port_diode_[regsub -all {[\[\]]} [$bterm getName] _]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 940 "Placed $diodes antenna diodes at the input ports."

# Every wire between band A and band B runs through the three gaps beside the SRAM stack, where
# the macros block Metal2 to Metal4 and hardly any cells stand. The vertical layers keep their
# full capacity there, and in six rows at each mouth. The bands keep a reserve on Metal2 for
# pin access, and the horizontal layers a smaller one, because the wires fan out along the edges
# of the stack.
set stack_y0 [$core yMax]
set stack_y1 [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_y0 [expr {min($stack_y0, [[$inst getBBox] yMin])}]
    set stack_y1 [expr {max($stack_y1, [[$inst getBBox] yMax])}]
  }
}
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 $::env(PART_GRT_METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set clearance [expr {6 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach {y0 y1} [list [$core yMin] [expr {$stack_y0 - $clearance}] [expr {$stack_y1 + $clearance}] [$core yMax]] {
  set band [lmap value [list [$core xMin] $y0 [$core xMax] $y1] {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $band -layer Metal2 -adjustment $::env(PART_GRT_BAND_METAL2_ADJUSTMENT)
}

# Liberty allows 2.5 ns at the slow corner. A few long nets near that limit timed 0.6 ns worse at
# sign-off's maximum RC than the flow saw them, so the repairs keep data slews under a bound of the
# flow's own. Sign-off judges the Liberty limits.
if {[info exists ::env(PART_FLOW_MAX_SLEW)]} {
  set_max_transition $::env(PART_FLOW_MAX_SLEW) [current_design]
}
