# Wires of the clock slot chains as release 1.2 routed them. The dump step writes them from release
# 1.2's final database. While the router works, each chain net is a special net whose release 1.2
# shapes it routes around; then the net gets its release 1.2 wiring back as ordinary wires.
namespace eval slot_wires {
  variable nets {}
  variable keep_outs {}
  variable min_length 20000
}

# nets of the clock slot chains: each chain buffer's input and output
proc slot_wires::chain_nets {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match feedthrough_buffer_core_clk_* [$inst getName]]} {
      foreach pin {A X} {
        lappend names [[[$inst findITerm $pin] getNet] getName]
      }
    }
  }
  lsort -unique $names
}

proc slot_wires::pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] \
                    [[$iterm getInst] getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  lsort $pins
}

# Writes, for each chain net, its pins, its wire's encoding and its shapes
proc slot_wires::dump {block file} {
  set stream [open $file w]
  foreach name [chain_nets $block] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 1501 "Chain net $name has no wire."
    }
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $op \
        $odb::dbWireDecoder_PATH {lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]} \
        $odb::dbWireDecoder_JUNCTION {lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]} \
        $odb::dbWireDecoder_POINT {lappend ops [list point {*}[$decoder getPoint]]} \
        $odb::dbWireDecoder_POINT_EXT {lappend ops [list point_ext {*}[$decoder getPoint_ext]]} \
        $odb::dbWireDecoder_TECH_VIA {lappend ops [list tech_via [[$decoder getTechVia] getName]]} \
        $odb::dbWireDecoder_VIA {lappend ops [list via [[$decoder getVia] getName]]} \
        $odb::dbWireDecoder_RECT {lappend ops [list rect {*}[$decoder getRect]]} \
        $odb::dbWireDecoder_ITERM {lappend ops [list iterm]} \
        $odb::dbWireDecoder_BTERM {lappend ops [list bterm]} \
        $odb::dbWireDecoder_RULE {lappend ops [list rule]} \
        default {utl::error FLW 1502 "Chain net $name has a wire op $op that the copy does not take."}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    puts $stream [list $name [pins $net] $ops $shapes]
  }
  close $stream
}

proc slot_wires::load {file} {
  variable nets
  set stream [open $file]
  set nets {}
  while {[gets $stream line] >= 0} {
    lassign $line name pins ops shapes
    dict set nets $name [list $pins $ops $shapes]
  }
  close $stream
  if {![dict size $nets]} {
    utl::error FLW 1503 "No chain wires in $file."
  }
}

# Each chain net, whose pins must be release 1.2's, becomes special with release 1.2's shapes.
proc slot_wires::hold {block} {
  variable nets
  variable keep_outs
  set tech [[ord::get_db] getTech]
  dict for {name entry} $nets {
    lassign $entry pins ops shapes
    set net [$block findNet $name]
    if {$net eq "NULL" || [pins $net] ne $pins} {
      utl::error FLW 1504 "Chain net $name does not have release 1.2's pins and places."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via_name x y
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          set via [$block findVia $via_name]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
  }
  keep_clear $block [expr {[info exists ::env(PART_SLOT_OPEN)] ? $::env(PART_SLOT_OPEN) : {}}] \
    [expr {[info exists ::env(PART_SLOT_STRIPS_OUT)] ? $::env(PART_SLOT_STRIPS_OUT) : ""}]
  utl::info FLW 1505 "Holding [dict size $nets] clock slot chain nets on release 1.2's wires,\
    [llength $keep_outs] strips kept clear beside them."
}

# Strips one spacing wide beside each long chain wire on Metal3 and up, a spacing away from it, keep
# other nets a track further off. Packed against the held wires, the first layout's neighbours gave
# the chain nets 0.07 to 0.1 pF of coupling against release 1.2's 0.005 to 0.03, and 0.1 ns more
# delay at the slow corner. Strips of a pitch cleared them too far, to 0.07 ns less delay.
#
# A net named in open_lengths (um of wire) has no strips over that length of its long wires nearest
# its receiving pin, so that neighbours may come back there and give it release 1.2's coupling.
proc slot_wires::keep_clear {block {open_lengths {}} {strips_file ""}} {
  variable nets
  variable keep_outs
  variable min_length
  set tech [[ord::get_db] getTech]
  set units [$block getDefUnits]
  set keep_outs {}
  foreach name [dict keys $open_lengths] {
    if {![dict exists $nets $name]} {
      utl::error FLW 1508 "Open length given for $name, which is no clock slot chain net."
    }
  }
  set strips {}
  dict for {name entry} $nets {
    set open 0
    if {[dict exists $open_lengths $name]} {
      set open [expr {round([dict get $open_lengths $name] * $units)}]
    }
    set receiver [receiver $block $name [lindex $entry 0]]
    set segments {}
    foreach shape [lindex $entry 2] {
      lassign $shape kind layer_name x0 y0 x1 y1
      if {$kind ne "rect" || $layer_name ni {Metal3 Metal4 Metal5}} {
        continue
      }
      if {$x1 - $x0 < $min_length && $y1 - $y0 < $min_length} {
        continue
      }
      lassign $receiver rx ry
      set distance [expr {max($x0 - $rx, $rx - $x1, 0) + max($y0 - $ry, $ry - $y1, 0)}]
      lappend segments [list $distance $layer_name $x0 $y0 $x1 $y1]
    }
    foreach segment [lsort -integer -index 0 $segments] {
      lassign $segment distance layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set gap [$layer getSpacing]
      set pitch $gap
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      lassign [expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}] low high

      # the open part is the end of the segment nearer the receiver
      set cut [expr {min($open, $high - $low)}]
      set open [expr {$open - $cut}]
      set receiver_low [expr {abs(($horizontal ? [lindex $receiver 0] : [lindex $receiver 1]) - $low) <= \
                              abs(($horizontal ? [lindex $receiver 0] : [lindex $receiver 1]) - $high)}]
      if {$receiver_low} {
        set low [expr {$low + $cut}]
      } else {
        set high [expr {$high - $cut}]
      }
      if {$high - $low <= 0} {
        continue
      }
      if {$horizontal} {
        set boxes [list [list $low [expr {$y1 + $gap}] $high [expr {$y1 + $gap + $pitch}]] \
                        [list $low [expr {$y0 - $gap - $pitch}] $high [expr {$y0 - $gap}]]]
      } else {
        set boxes [list [list [expr {$x1 + $gap}] $low [expr {$x1 + $gap + $pitch}] $high] \
                        [list [expr {$x0 - $gap - $pitch}] $low [expr {$x0 - $gap}] $high]]
      }
      foreach box $boxes {
        lappend keep_outs [odb::dbObstruction_create $block $layer {*}$box]
        lappend strips [list $name $layer_name {*}$box]
      }
    }
    if {$open > 0} {
      utl::error FLW 1507 "Chain net $name has less long wire than its open length."
    }
  }

  # strips by net, for the check of the router's markers
  if {$strips_file ne ""} {
    set stream [open $strips_file w]
    foreach strip $strips {
      puts $stream $strip
    }
    close $stream
  }
}

# place of the net's receiving pin: the A pin of the next chain buffer, or the pin of the port where
# the net leaves the partition
proc slot_wires::receiver {block name pins} {
  foreach pin $pins {
    lassign $pin instance terminal location
    if {$terminal eq "A" && [string match feedthrough_buffer_* $instance]} {
      return $location
    }
  }
  foreach bterm [[$block findNet $name] getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 1509 "Chain net $name has no receiving buffer pin or port."
}

# The special shapes go, and each net takes release 1.2's wiring as ordinary wires.
proc slot_wires::restore {block} {
  variable nets
  variable keep_outs
  set tech [[ord::get_db] getTech]
  foreach obstruction $keep_outs {
    odb::dbObstruction_destroy $obstruction
  }
  set keep_outs {}
  dict for {name entry} $nets {
    lassign $entry pins ops shapes
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach op $ops {
      set args [lrange $op 1 end]
      switch [lindex $op 0] {
        path {$encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1]}
        junction {$encoder newPath [lindex $args 0] [lindex $args 2]}
        point {$encoder addPoint {*}$args}
        point_ext {$encoder addPoint {*}$args}
        tech_via {$encoder addTechVia [$tech findVia [lindex $args 0]]}
        via {$encoder addVia [$block findVia [lindex $args 0]]}
        rect {$encoder addRect {*}$args}
        iterm - bterm - rule {}
      }
    }
    $encoder end
  }
  utl::info FLW 1506 "Restored release 1.2's wires on [dict size $nets] clock slot chain nets."
}
