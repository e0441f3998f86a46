# Die outline and partition columns of sdf_top

# Everything is computed in database units (nm) so that the positions land exactly on the track and site grids.
proc top_outline {lef_file region_width} {
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  if {![regexp {MACRO\s+sdf_part\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "sdf_part has no SIZE in $lef_file"
  }
  set part_width [expr {round($width * 1000)}]
  set part_height [expr {round($height * 1000)}]
  set region [expr {round($region_width * 1000)}]

  set site 480
  set row_height 3780
  set vertical_track 420
  set horizontal_track 480
  set rail 220
  set rail_spacing 180
  set strip 20160
  set max_channel 20000
  if {$region % $site != 0} {
    error "top region width $region_width is not a whole number of sites"
  }

  # Partition columns repeat on the vertical track pitch, so each partition's Metal2 and Metal4
  # pins fall on the top's tracks. The channel comes out just under its 20 um limit.
  set column [expr {($part_width + $max_channel) / $vertical_track * $vertical_track}]
  set part_x {}
  for {set index 0} {$index < 4} {incr index} {
    lappend part_x [expr {$strip + $index * $column}]
  }
  set east_edge [expr {[lindex $part_x end] + $part_width}]
  set region_x [expr {($east_edge + $max_channel) / $site * $site}]
  set die_x [expr {$region_x + $region}]

  # One row runs under the partitions along the south edge. The core starts a row above the die
  # edge and ends a row below it, since the floorplan puts rows on whole row heights and the rails,
  # with the vias up to TopMetal1, must stay inside the die. The partitions start on a horizontal
  # track clear of the south row's upper rail, so that their east and west pins stay on the top's
  # tracks, and reach the north edge.
  set core_y $row_height
  set clear [expr {$core_y + $row_height + $rail + $rail_spacing}]
  set part_y [expr {($clear + $horizontal_track - 1) / $horizontal_track * $horizontal_track}]
  set die_y [expr {$part_y + $part_height}]

  set result [dict create]
  foreach {key value} [list part_width $part_width part_height $part_height strip $strip \
                         column $column channel [expr {$column - $part_width}] \
                         last_channel [expr {$region_x - $east_edge}] region_x $region_x \
                         core_y $core_y core_top [expr {$die_y - $core_y}] part_y $part_y \
                         die_x $die_x die_y $die_y] {
    dict set result $key [expr {$value / 1000.0}]
  }
  dict set result part_x [lmap x $part_x {expr {$x / 1000.0}}]
  return $result
}

# TopMetal2 supply pairs, each a VDD strap with a VSS strap above it. The margin is half of what the
# pairs leave of the die height, but the grid counts the offset from the core's lower edge to the first
# VDD strap's centre line, so the pairs span 16.02 to 827.52 um, 16.0 um inside the south edge and
# 8.5 um inside the north edge.
proc top_straps {outline width spacing pitch} {
  set die_y [dict get $outline die_y]
  set gap [expr {$pitch - 2.0 * $width - $spacing}]
  set pairs [expr {int(($die_y + $gap) / $pitch)}]
  set margin [expr {($die_y - ($pitch * $pairs - $gap)) / 2.0}]
  set offset [expr {$margin + $width / 2.0}]
  set centres {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set vdd [expr {[dict get $outline core_y] + $offset + $pair * $pitch}]
    lappend centres [list VDD $vdd] [list VSS [expr {$vdd + $width + $spacing}]]
  }
  return [dict create pairs $pairs margin $margin offset $offset centres $centres]
}

# From the shell: the die or core area for the flow
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lef_file region_width area
  set outline [top_outline $lef_file $region_width]
  dict with outline {
    if {$area eq "die"} {
      puts "0 0 $die_x $die_y"
    } else {
      puts "0 $core_y $die_x $core_top"
    }
  }
}
