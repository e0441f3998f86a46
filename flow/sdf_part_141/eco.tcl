# Hold repair and clock root trim on the routed partition, timed on sign-off's extractions of it
source $::env(PART_BASE_FLOW)/corner_libs.tcl
source $::env(PART141_FLOW_DIR)/clock_root.tcl
set out $::env(ECO_OUT)

# The root step loads the slow and fast corners, since the window must hold at both, and the typical
# one for the root slew. The hold step loads the fast corner alone: with both loaded, the gated
# clocks' fast latencies took slow parts, and the repair mended hold misses that sign-off does not
# see. Sign-off then times hold at every corner.
set step $::env(ECO_STEP)
set corners [expr {$step eq "root" ? {slow fast typ} : {fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $::env(PLATFORM_DIR) $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
set report [open $out/eco_$step.txt w]

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# Pins of the named nets that the extraction's resistors do not join to the net's driver, as
# {net {instance pin ...}}
proc unjoined_pins {spef names} {
  set stream [open $spef]
  set map {}
  set found {}
  set net ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set map $key [string map {\\ {}} $name]
      continue
    }
    if {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set net [expr {[dict exists $map $key] && [dict get $map $key] in $names ? [dict get $map $key] : ""}]
      set pins {}
      set driver ""
      set edges {}
      set section ""
      continue
    }
    if {$net eq ""} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
      continue
    }
    if {$section eq "CONN" && [regexp {^\*I (\S+) ([IO])} $line -> node direction]} {
      lappend pins $node
      if {$direction eq "O"} {
        set driver $node
      }
    } elseif {$section eq "RES" && [regexp {^\d+ (\S+) (\S+) } $line -> a b]} {
      dict lappend edges $a $b
      dict lappend edges $b $a
    } elseif {[string match {\*END*} $line]} {
      set reached [list $driver]
      for {set index 0} {$index < [llength $reached]} {incr index} {
        set node [lindex $reached $index]
        foreach next [expr {[dict exists $edges $node] ? [dict get $edges $node] : {}}] {
          if {$next ni $reached} {
            lappend reached $next
          }
        }
      }
      foreach pin $pins {
        if {$pin ni $reached} {
          regexp {^(\*\d+):(\S+)$} $pin -> key terminal
          dict lappend found $net [list [dict get $map $key] $terminal]
        }
      }
      set net ""
    }
  }
  close $stream
  return $found
}

proc worst_hold {} {
  set worst {}
  foreach corner $::corners {
    lappend worst $corner [format %.4f [worst_slack -min -corner $corner]]
  }
  return $worst
}

if {$step eq "root"} {
  set targets $::env(PART_ROOT_TARGET)
  foreach name $clock_root::cells {
    [$block findInst $name] setDoNotTouch 0
  }
  lassign [clock_root::choose_window $targets $::env(PART_ROOT_WINDOW) $::env(PART_ROOT_BUFFERS) $::env(PART_ROOT_DELAYS) \
    $::env(PART_ROOT_REFERENCE) $::env(PART_ROOT_MAX_SLEW)] design margin watts counts lines
  foreach name $clock_root::cells {
    if {[$block findInst $name] ne "NULL"} {
      [$block findInst $name] setDoNotTouch 1
    }
  }
  puts $report [format "root: %s, window margin %+.4f ns, %.4f mW%s" [join $design " + "] $margin $watts \
    [expr {$counts ? "" : ", outside the window, slew or power"}]]
  puts $report "arrivals: [clock_root::arrivals], release 1.2: $targets, window: $::env(PART_ROOT_WINDOW)"
  puts $report "budget: $::env(PART_ROOT_REFERENCE) at the worse corner; root slew limit $::env(PART_ROOT_MAX_SLEW) ns"
  puts $report [join $lines "\n"]
  close $report
  write_db $out/sdf_part_root.odb
  exit
}

# Only the plain fill goes: decap is a spacer too, and stays FIXED where it was placed before routing.
set decaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_decap_* $master]} {
    lappend decaps [list [$inst getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
set before [net_pins $block]
puts $report "hold before: [worst_hold]"
global_route -start_incremental

# Hold to the flow's margin on the extracted wires: a delay cell ahead of each end under the margin.
# The resizer's own hold repair, which re-estimates every net that it touches, put 719 buffers in for
# six such ends here.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_root_delay_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set margin $::env(PART_ECO_HOLD_MARGIN)
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [$path endpoint]
  set name [get_full_name $pin]
  set slack [expr {[$path slack] * 1e9}]
  if {[get_property $pin direction] ne "input"} {
    puts $report [format "hold %.4f ns at %s, a port, left" $slack $name]
    continue
  }
  set box [[$block findITerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
  insert_buffer -buffer_cell $::env(PART_ECO_HOLD_CELL) -load_pins [list $pin] -location [list $x $y] \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  puts $report [format "hold %.4f ns at %s, delay cell hold_eco_%d" $slack $name $index]
  incr index
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts $report "hold after the delay cells, before routing: [worst_hold]"

# Nets that sign-off's extraction found open lose their wires and are routed again too.
set stream [open $::env(ECO_OPEN_NETS)]
set open_nets [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream
foreach name $open_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1401 "Open net $name is not in the routed database."
  }
  dict set before $name {}
}
puts $report "open nets routed again: $open_nets"

# The router wires these nets the same way again, and sign-off's reading of that wiring leaves some
# pins off the net. A spare gate's input on a shared tie that is left off gets a tie-lo of its own.
# The flow puts other nets' wiring in order in the final DEF instead.
set tie_index 0
set ordered [open $out/def_order_nets.txt w]
dict for {name pins} [unjoined_pins $::env(ECO_SPEF_FAST) $open_nets] {
  set net [$block findNet $name]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    puts $report "open net $name: pins left off, [join $pins {, }]; its wiring is put in order in the DEF"
    puts $ordered $name
    continue
  }
  # Each pin left off takes a tie-lo of its own. A tie that keeps no load goes.
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set moved [lmap pin $pins {[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]}]
  $net setDoNotTouch 0
  foreach iterm $moved {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] [[$driver getInst] getName]_eco_$tie_index]
    $tie setLocation {*}[[$iterm getInst] getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block [[$driver getInst] getName]_eco_net_$tie_index]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie_net
    [$iterm getInst] setDoNotTouch 1
    [$tie findITerm L_LO] connect $tie_net
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    dict set before [$tie_net getName] {}
    puts $report "open net $name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes tie-lo [$tie getName]"
    incr tie_index
  }
  if {[llength $moved] == [llength $loads]} {
    set old [$driver getInst]
    set locked [lsearch -all -inline -not -exact $locked $old]
    $old setDoNotTouch 0
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
    puts $report "open net $name: its tie kept no load and was removed"
  } else {
    $net setDoNotTouch 1
  }
}
close $ordered
if {$tie_index} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The root cells came from the root step, perhaps resized or one left out, so their nets are routed again.
dict set before [[[$block findBTerm core_clk] getNet] getName] {}
foreach name $clock_root::cells {
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set before [[$iterm getNet] getName] {}
    }
  }
}

set changed 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts $report "nets routed again: $changed"
global_route -end_incremental

source $::env(PART_LANDING_TCL)
landing::block
source $::env(PART141_FLOW_DIR)/slot_wires.tcl
slot_wires::load $::env(PART_SLOT_WIRES)
set ::env(PART_SLOT_STRIPS_OUT) $out/slot_strips.txt
slot_wires::hold $block
detailed_route -output_drc $out/drc.rpt -verbose 1 -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
landing::unblock
slot_wires::restore $block

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set after {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend after [list [$inst getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
}
if {[lsort $after] ne [lsort $decaps]} {
  utl::error FLW 1402 "The ECO left [llength $after] decap cells of [llength $decaps], or moved some."
}
puts $report "decap: all [llength $decaps] cells stand as placed"
close $report
write_db $out/sdf_part.odb
