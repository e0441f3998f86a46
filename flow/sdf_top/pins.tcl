# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set placed {}

# Block ports sit on the south edge exactly under the partition pin that they drive, on its layer
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != [[$inst getBBox] yMin]} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -pin_size $size \
      -force_to_die_boundary
    lappend placed [$bterm getName]
    break
  }
}
puts "[llength $placed] ports placed on the south edge"

# Every other port on the east edge, north to south. The ring and test ports lie north of
# core_clk and the singles port south of it, next to the output register.
set east_order {
  ring_in_data ring_in_frame ring_out_data ring_out_frame ring_clk ring_rst_n core_rst_n
  test_mode scan_en scan_in scan_out core_clk singles_ready singles_valid singles_data
}
set east {}
foreach name $east_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} base
    if {$base eq $name} {
      lappend bits [$bterm getName]
    }
  }
  set bits [lsort -dictionary $bits]
  if {[llength $bits] == 0} {
    utl::error FLW 902 "no port $name for the east edge"
  }
  lappend east {*}$bits
}

set pitch 3.84
set die_height [ord::dbu_to_microns [$die dy]]
set x [ord::dbu_to_microns [$die xMax]]
set y [expr {round(($die_height + ([llength $east] - 1) * $pitch) / 2 / 0.48) * 0.48}]
foreach name $east {
  place_pin -pin_name $name -layer Metal3 -location [list $x $y] -force_to_die_boundary
  lappend placed $name
  set y [expr {$y - $pitch}]
}
puts "[llength $east] ports placed on the east edge"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 903 "ports without a place: [lrange $unplaced 0 9]"
}
