# Long wires of the top in one of two forms, chosen by LONG_WIRES (repeaters or port_buffers)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set form $::env(LONG_WIRES)
if {$form ni {repeaters port_buffers}} {
  utl::error FLW 940 "LONG_WIRES must be repeaters or port_buffers, not $form."
}
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Top region
set region [$block getDieArea]
set region_x [$region xMax]
foreach row [$block getRows] {
  if {[string match TOP_ROW_* [$row getName]]} {
    set region_x [expr {min($region_x, [[$row getBBox] xMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set box [list $region_x [$region yMin] [expr {[$region yMax] - $row_height}]]

# Long nets
# Clock nets are left to the tree builder, and dont_touch nets (block ports, ties) and port nets stay
# as they are. A dont_touch load, such as an output port buffer, stays on the driver's own net. A net
# of many loads (scan_en) is a buffer tree for the repair to build, not a wire.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set min_length [expr {[setting LONG_WIRE_MIN_LENGTH 500] * $dbu}]
set max_fanout [setting LONG_WIRE_MAX_FANOUT 16]
set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads {}
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getBBox]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {![[$iterm getInst] isDoNotTouch]} {
        lappend loads $iterm
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set driver {}
        break
      }
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > $max_fanout} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$hpwl > $min_length} {
    lappend long_nets [list $net $driver $loads]
  }
}

# Repeater spacing
# The spacing is the wire length at which the repeater's delay per micron, gate and wire together,
# is least at the slow corner. With IHP's slow buffers that is over a millimetre, longer than the
# top region is wide, so a shorter spacing can be set by hand.
set repeater_cell [setting LONG_WIRE_REPEATER sg13g2_buf_4]
set driver_cell [setting LONG_WIRE_DRIVER sg13g2_buf_8]
set repeater_lib [lindex [get_lib_cells */$repeater_cell] 0]
rsz::find_max_wire_length
set best {}
for {set length 100} {$length <= 3000} {incr length 50} {
  set per_um [expr {[rsz::buffer_wire_delay $repeater_lib [expr {$length * 1e-6}]] / $length}]
  if {$best eq "" || $per_um < [lindex $best 1]} {
    set best [list $length $per_um]
  }
}
set optimum [lindex $best 0]
set spacing [expr {[setting LONG_WIRE_SPACING $optimum] * $dbu}]
utl::info FLW 941 [format "Optimum repeater distance of %s at the slow corner %d um (%.3f ps/um), spacing %d um." \
                     $repeater_cell $optimum [expr {[lindex $best 1] * 1e12}] [expr {$spacing / $dbu}]]

# New cells, placed by hand and kept from the repair, which would resize or remove them
# The flow sources this file inside a proc, so the cell count lives in a global.
set ::long_wire_cells 0
proc add_buffer {block master x y input box} {
  lassign $box x_min y_min y_max
  set name "long_wire_$::long_wire_cells"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {max($x_min, $x)}] [expr {max($y_min, min($y_max, $y))}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "long_wire_net_$::long_wire_cells"]
  [$inst findITerm X] connect $output
  $inst setDoNotTouch 1
  incr ::long_wire_cells
  return $output
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set nets_done 0
set repeaters 0
foreach entry $long_nets {
  lassign $entry net driver loads
  foreach load $loads {
    $load disconnect
  }

  # The first cell stands beside a partition pin, or beside the top's own driver. The pin net then
  # carries one gate, and the global-route diodes give it a single diode beside that gate.
  set start [center [$driver getBBox]]
  set from_partition [expr {[[[$driver getInst] getMaster] getType] eq "BLOCK"}]
  if {$from_partition} {
    lset start 0 [expr {max($region_x, [lindex $start 0])}]
  }
  set first_cell [expr {$form eq "port_buffers" ? $driver_cell : $repeater_cell}]
  if {$from_partition || $form eq "port_buffers"} {
    set stage_nets [list [add_buffer $block $first_cell {*}$start $net $box]]
    if {$from_partition} {
      $net setDoNotTouch 1
    }
  } else {
    set stage_nets [list $net]
  }
  set stage_points [list $start]

  # Repeaters along an L route to the farthest load, horizontal first
  if {$form eq "repeaters"} {
    set far $start
    foreach load $loads {
      set point [center [$load getBBox]]
      if {[distance $start $point] > [distance $start $far]} {
        set far $point
      }
    }
    lassign $start x0 y0
    lassign $far x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set total [expr {$dx + abs($y1 - $y0)}]
    for {set step $spacing} {$step < $total - $spacing / 2} {set step [expr {$step + $spacing}]} {
      if {$step <= $dx} {
        set point [list [expr {$x0 + ($x1 > $x0 ? $step : -$step)}] $y0]
      } else {
        set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $step - $dx : $dx - $step)}]]
      }
      lappend stage_nets [add_buffer $block $repeater_cell {*}$point [lindex $stage_nets end] $box]
      lappend stage_points $point
      incr repeaters
    }
  }

  # Each load hangs on the nearest stage.
  foreach load $loads {
    set point [center [$load getBBox]]
    set nearest 0
    for {set index 1} {$index < [llength $stage_points]} {incr index} {
      if {[distance $point [lindex $stage_points $index]] < [distance $point [lindex $stage_points $nearest]]} {
        set nearest $index
      }
    }
    $load connect [lindex $stage_nets $nearest]
  }
  incr nets_done
}
utl::info FLW 942 "Long wires as $form: $nets_done nets, $::long_wire_cells cells ($repeaters repeaters along the route)."
