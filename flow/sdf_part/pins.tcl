# Partition pins: block ports on the south edge, abutment pins on east and west
source [file join [file dirname [info script]] bands.tcl]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set step $::env(PART_PIN_STEP)
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# bus bits, lowest first
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# south edge, each block's ports under its own column
foreach column {0 1} {
  set ports [concat [port_bits $block blk${column}_valid] [port_bits $block blk${column}_amp] \
                    [port_bits $block blk${column}_time]]
  set pitch [expr {floor($sram_width / [llength $ports] / $site_width) * $site_width}]
  set x [expr {[lindex $column_x0 $column] + ($sram_width - ([llength $ports] - 1) * $pitch) / 2.0}]
  set x [expr {round($x / $site_width) * $site_width}]
  set index 0
  foreach port $ports {
    set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
}

# East and west pins in pairs at one height, so abutment wires run straight. Band B holds the
# groups from the top down: lane slots 0 to 3, each with its credit, then the control pins.
set pairs {}
foreach slot {0 1 2 3} {
  set group {}
  set east [concat [lindex [port_bits $block lane_out_valid] $slot] \
                   [lrange [port_bits $block lane_out_data] [expr {64 * $slot}] [expr {64 * $slot + 63}]] \
                   [lindex [port_bits $block credit_in] $slot]]
  if {$slot < 3} {
    set west [concat [lindex [port_bits $block lane_in_valid] $slot] \
                     [lrange [port_bits $block lane_in_data] [expr {64 * $slot}] [expr {64 * $slot + 63}]] \
                     [lindex [port_bits $block credit_fwd] $slot]]
  } else {
    set west [concat [lrepeat 65 {}] [lindex [port_bits $block credit_fwd] $slot]]
  }
  foreach east_port $east west_port $west {
    lappend group [list $east_port $west_port]
  }
  lappend pairs $group
}

set control {}
foreach {east west} {core_clk core_clk_fwd core_clk_slot core_clk_slot_fwd ring_clk ring_clk_fwd
                     core_rst_n core_rst_n_fwd ring_rst_n ring_rst_n_fwd test_mode test_mode_fwd
                     scan_en scan_en_fwd part_id part_id_fwd ring_in_data ring_fwd_data
                     ring_in_frame ring_fwd_frame ring_ret_out_data ring_ret_in_data
                     ring_ret_out_frame ring_ret_in_frame scan_in scan_fwd_out
                     scan_ret_out scan_ret_in} {
  foreach east_port [port_bits $block $east] west_port [port_bits $block $west] {
    lappend control [list $east_port $west_port]
  }
}
lappend pairs $control

set pin_count 0
foreach group $pairs {
  incr pin_count [llength $group]
}
set gap [expr {($core_y1 - $band_b_y - $pin_count * $step) / ([llength $pairs] + 1)}]
set y [expr {$core_y1 - $gap}]
foreach group $pairs {
  set index 0
  foreach pair $group {
    set y [expr {floor(($y - $step) / $step + 0.5) * $step}]
    set layer [lindex {Metal3 Metal5} [expr {$index % 2}]]
    lassign $pair east_port west_port
    place_pin -pin_name $east_port -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
    if {$west_port ne ""} {
      place_pin -pin_name $west_port -layer $layer -location [list 0 $y] -force_to_die_boundary
    }
    incr index
  }
  set y [expr {$y - $gap}]
}
