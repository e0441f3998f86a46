# Routing tracks, antenna diodes at the partition edges, and global-route capacity
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Tracks on the cell grid
# The platform's tracks swap the pitches of the two directions, so vertical tracks miss the 0.48 um
# sites and horizontal ones the 3.78 um rows. Every signal layer up to Metal5 gets the pitches of the
# technology LEF, as in the partition.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer]]
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Antenna diodes
# A diode goes beside every partition input that a net of the top drives, and beside every gate of
# the top that a partition output drives. The nets between partitions run in the channels, where no
# row stands, and their own drivers and the partition's input diodes cover them.
proc nearest_row_point {rows width x y} {
  set best {}
  foreach {x0 y0 x1 y1} $rows {
    set row_x [expr {max($x0, min($x1 - $width, $x))}]
    set distance [expr {abs($row_x - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $y0]
    }
  }
  lrange $best 1 2
}

# A tie cell's own diffusion protects the pin that it holds, and a diode beside it would only make
# the repair give the diode a tie cell of its own.
proc is_tie {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

proc top_driven {net} {
  set driven [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [$master getType] ne "BLOCK" && [is_tie $master]} {
      return 0
    }
    if {[$master getType] ne "BLOCK"} {
      set driven 1
    }
  }
  return $driven
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set south_group [$block findGroup south_row]
set south_box [lindex [[$south_group getRegion] getBoundaries] 0]
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal] && [top_driven $net]} {
      set box [$iterm getBBox]
      lappend places $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lappend places $net {*}[[$load getInst] getLocation]
        }
      }
    }
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set diodes 0
foreach {net x y} $places {
  lassign [nearest_row_point $rows [$diode_master getWidth] $x $y] x y
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # Block port nets and clock ladder taps are dont_touch, which also bars a new connection.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  if {$x >= [$south_box xMin] && $x < [$south_box xMax] && $y == [$south_box yMin]} {
    $south_group addInst $diode
  }
  incr diodes
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 912 "Placed $diodes antenna diodes at the partition edges."

# Global-route capacity. Metal2 keeps a reserve for pin access, and the horizontal Metal3 a smaller
# one.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
