# Clock slot ladder and the delay ahead of the top's tree

# u_part0 takes its clock through three partition feedthroughs and u_part3 through none. The ladder
# delays each of u_part3's clock pins by the feedthroughs that its slot will not pass, so that all four
# partitions see the same insertion delay. The top's own tree hangs at the end of the ladder, behind a
# delay that makes up the difference between the partition's own tree and the top's.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_ladder_cells {}

# cells in series after a net, placed at one spot; returns the last net
proc add_clock_stage {block net masters prefix x y} {
  foreach master_name $masters {
    set index [expr {[llength $::clock_ladder_cells] / 2}]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::clock_ladder_cells $inst $net
  }
  return $net
}

# The tree that the builder made from the port is moved behind the ladder.
set port_net [[$block findBTerm core_clk] getNet]
set tree_roots [$port_net getITerms]
foreach iterm $tree_roots {
  $iterm disconnect
}

# Ladder taps, by the feedthroughs that each pin still passes: core_clk_slot[k] passes k + 1 of them
# and core_clk none.
set taps {}
set pin_y 0
foreach {inst_name pin_name} $::clock_slot_pins {
  set passes [expr {[regexp {core_clk_slot\[(\d)\]} $pin_name -> slot] ? $slot + 1 : 0}]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  dict lappend taps [expr {3 - $passes}] $iterm
  set pin_x [[$iterm getBBox] xMax]
  set pin_y [[$iterm getBBox] yMin]
}

# The root buffer stands at the port and drives the wire to the ladder, which stands in the top
# region just east of the pins.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set ladder_x [expr {$pin_x + 25 * $dbu}]
set net [add_clock_stage $block $port_net $::env(TOP_CLOCK_ROOT) clock_root \
           [expr {[$port_box xMin] - 10 * $dbu}] [$port_box yMin]]
set net [add_clock_stage $block $net $::env(TOP_CLOCK_TAP) clock_ladder $ladder_x $pin_y]
for {set tap 0} {$tap <= 3} {incr tap} {
  if {$tap > 0} {
    set net [add_clock_stage $block $net $::env(TOP_CLOCK_SLOT_STAGE_$tap) clock_ladder $ladder_x $pin_y]
  }
  foreach iterm [expr {[dict exists $taps $tap] ? [dict get $taps $tap] : {}}] {
    $iterm connect $net
  }
}
set net [add_clock_stage $block $net $::env(TOP_CLOCK_TREE_DELAY) clock_tree_delay $ladder_x $pin_y]
foreach iterm $tree_roots {
  $iterm connect $net
}

# The ladder is kept from repair, which would unmatch it, and fixed once it is legal, so that the
# buffers placed later at u_part3's pins can't push it apart.
foreach object $::clock_ladder_cells {
  $object setDoNotTouch 1
}
detailed_placement
foreach {inst net} $::clock_ladder_cells {
  $inst setPlacementStatus FIRM
}
utl::info FLW 911 "Clock ladder of [expr {[llength $::clock_ladder_cells] / 2}] cells, [llength $tree_roots] tree roots behind it."
