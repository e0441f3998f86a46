# Shared tie cells: nearby loads of one value take one tie cell

# The flow sources its hooks inside a proc, so the settings and the procs share a namespace.
namespace eval tie_groups {
  variable block [ord::get_db_block]
  variable dbu [$block getDefUnits]

  # Tie cells by their Liberty function, because the flow drops TIEHI_CELL_AND_PORT and
  # TIELO_CELL_AND_PORT after the floorplan.
  variable masters {}
  foreach cell [get_lib_cells */*] {
    foreach lib_pin [get_lib_pins -of_objects $cell] {
      if {[get_property $lib_pin direction] eq "output" && [get_property $lib_pin function] in {0 1}} {
        lappend masters [get_property $cell name]
      }
    }
  }
  set masters [lsort -unique $masters]

  # Limits of a shared tie, derived in the floorplan document. The kit's Liberty gives the tie cells
  # no limits of their own, so its defaults hold: 8 loads and 0.3 pF, of which repair keeps
  # CAP_MARGIN back.
  variable fanout 8
  variable group_size [expr {[info exists ::env(TIE_GROUP_SIZE)] ? $::env(TIE_GROUP_SIZE) : $fanout}]
  variable cap_budget [expr {0.3 * (1.0 - $::env(CAP_MARGIN) / 100.0)}]
  variable reach 50.0
  variable light_pin_cap 0.015
  variable wire_cap_per_um 0.183e-3
  variable pin_caps
  variable rows {}

  # worst pin capacitance over the corners read, in pF
  proc pin_cap {iterm} {
    variable pin_caps
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_caps($key)]} {
      set pin_caps($key) ""
      foreach lib_pin [get_lib_pins -quiet */$key] {
        set cap [get_property $lib_pin capacitance]
        if {$pin_caps($key) eq "" || $cap > $pin_caps($key)} {
          set pin_caps($key) $cap
        }
      }
    }
    return $pin_caps($key)
  }

  proc pin_xy {iterm} {
    variable dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }

  proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # lower left corner of the row site nearest to a point, for a cell of the given size in um
  proc nearest_site {x y width height} {
    variable rows
    set best ""
    foreach row $rows {
      lassign $row x0 y0 x1 y1 step
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$x0 + floor(($left - $x0) / $step + 0.5) * $step}]
      set left [expr {min($left, $x0 + floor(($x1 - $x0 - $width) / $step) * $step)}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($y0 + $height / 2 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left $y0]
      }
    }
    lrange $best 1 2
  }

  # Tie place, worst distance, star wire length and capacitance for loads given as {x y cap}. The
  # distances count from the far corner of the tie cell, since its output pin may lie anywhere on it.
  proc group_figures {loads width height} {
    variable wire_cap_per_um
    set sum_x 0.0
    set sum_y 0.0
    set pins 0.0
    foreach load $loads {
      lassign $load x y cap
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set pins [expr {$pins + $cap}]
    }
    set count [llength $loads]
    lassign [nearest_site [expr {$sum_x / $count}] [expr {$sum_y / $count}] $width $height] left bottom
    set tie_x [expr {$left + $width / 2}]
    set tie_y [expr {$bottom + $height / 2}]
    set far 0.0
    set star 0.0
    foreach load $loads {
      lassign $load x y
      set distance [expr {abs($x - $tie_x) + abs($y - $tie_y) + ($width + $height) / 2}]
      set far [expr {max($far, $distance)}]
      set star [expr {$star + $distance}]
    }
    list $left $bottom $far $star [expr {$pins + $star * $wire_cap_per_um}]
  }

  # Loads and capacitance of every tie cell. The distance is only reported, because legalisation
  # can move a tie cell a few microns past the reach, and the capacitance is what the reach protects.
  proc check_ties {} {
    variable block
    variable masters
    variable fanout
    variable cap_budget
    variable wire_cap_per_um
    set ties 0
    set shared 0
    set histogram {}
    set worst_distance 0.0
    set worst_star 0.0
    set worst_cap 0.0
    set failures {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $masters} {
        continue
      }
      incr ties
      set output [tie_output $inst]
      set net [$output getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      dict incr histogram $loads
      if {$loads > $fanout} {
        lappend failures "[$inst getName] drives $loads loads"
      }
      if {$loads < 2} {
        continue
      }

      incr shared
      lassign [pin_xy $output] tie_x tie_y
      set far 0.0
      set star 0.0
      set cap 0.0
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
          continue
        }
        lassign [pin_xy $iterm] x y
        set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        set far [expr {max($far, $distance)}]
        set star [expr {$star + $distance}]
        set load_cap [pin_cap $iterm]
        set cap [expr {$cap + ($load_cap eq "" ? 0.0 : $load_cap)}]
      }
      set cap [expr {$cap + $star * $wire_cap_per_um}]
      if {$cap > $cap_budget} {
        lappend failures [format "%s drives %.3f pF, %.1f um to its farthest load" [$inst getName] $cap $far]
      }
      set worst_distance [expr {max($worst_distance, $far)}]
      set worst_star [expr {max($worst_star, $star)}]
      set worst_cap [expr {max($worst_cap, $cap)}]
    }

    set spread [join [lmap loads [lsort -integer [dict keys $histogram]] {
      format "%d with %d" [dict get $histogram $loads] $loads}] ", "]
    utl::info FLW 971 "$ties tie cells, $shared shared. Tie cells by loads: $spread."
    utl::info FLW 972 [format "Shared tie cells: worst distance %.1f um, star wire %.1f um, %.3f pF estimated." \
      $worst_distance $worst_star $worst_cap]
    if {[llength $failures]} {
      foreach failure [lrange $failures 0 9] {
        utl::warn FLW 973 $failure
      }
      utl::error FLW 974 "[llength $failures] tie cells pass $fanout loads or $cap_budget pF."
    }
  }
}

# Rows in um, with their site width
set dbu $tie_groups::dbu
foreach row [$tie_groups::block getRows] {
  set box [$row getBBox]
  lappend tie_groups::rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
                                 [expr {double([[$row getSite] getWidth]) / $dbu}]]
}

# Loads whose tie serves them alone. Ports, pins over light_pin_cap and the pins named in
# TIE_SINGLE_PINS keep their own tie cell. The reach is derived for light pins, and a pin that selects
# a mode or a clock (an SRAM's BIST enable, BIST clock and delay select) gets no shared wire.
set single_pins [expr {[info exists ::env(TIE_SINGLE_PINS)] ? $::env(TIE_SINGLE_PINS) : {}}]
set candidates {}
set kept_alone 0
set ties_before 0
foreach inst [$tie_groups::block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $tie_groups::masters} {
    continue
  }
  incr ties_before
  set output [tie_groups::tie_output $inst]
  set net [$output getNet]
  if {$net eq "NULL" || [$inst isDoNotTouch] || [$net isDoNotTouch] || [llength [$net getBTerms]]
      || [llength [$net getITerms]] != 2} {
    continue
  }
  set load [lindex [lsearch -all -inline -not -exact [$net getITerms] $output] 0]
  set cap [tie_groups::pin_cap $load]
  if {[[$load getMTerm] getName] in $single_pins || $cap eq "" || $cap > $tie_groups::light_pin_cap
      || [[$load getInst] getPlacementStatus] eq "NONE"} {
    incr kept_alone
    continue
  }
  lassign [tie_groups::pin_xy $load] x y
  set band [expr {int($y / $tie_groups::reach)}]
  dict lappend candidates [$master getName] [list $band $x $y $cap $load $inst]
}

# Runs along each band of rows: at most group_size loads, within reach and budget of their tie
set groups {}
foreach {value loads} $candidates {
  set master [[ord::get_db] findMaster $value]
  set width [expr {double([$master getWidth]) / $tie_groups::dbu}]
  set height [expr {double([$master getHeight]) / $tie_groups::dbu}]
  set run {}
  set run_figures {}
  foreach load [lsort -integer -index 0 [lsort -real -index 1 $loads]] {
    set trial [concat $run [list $load]]
    set figures [tie_groups::group_figures [lmap entry $trial {lrange $entry 1 3}] $width $height]
    lassign $figures left bottom far star cap
    if {[llength $run] && [lindex $load 0] == [lindex $run 0 0] && [llength $trial] <= $tie_groups::group_size
        && $far <= $tie_groups::reach && $cap <= $tie_groups::cap_budget} {
      set run $trial
      set run_figures $figures
      continue
    }
    if {[llength $run]} {
      lappend groups [list $run $run_figures]
    }
    set run [list $load]
    set run_figures [tie_groups::group_figures [list [lrange $load 1 3]] $width $height]
  }
  if {[llength $run]} {
    lappend groups [list $run $run_figures]
  }
}

# One tie cell per group at the site nearest its loads' centroid, the others removed with their nets
set removed 0
foreach group $groups {
  lassign $group run figures
  if {[llength $run] < 2} {
    continue
  }
  lassign $figures left bottom
  set kept [lindex $run 0 5]
  set kept_net [[tie_groups::tie_output $kept] getNet]
  $kept setLocation [expr {round($left * $tie_groups::dbu)}] [expr {round($bottom * $tie_groups::dbu)}]
  $kept setPlacementStatus PLACED
  foreach load [lrange $run 1 end] {
    lassign $load band x y cap iterm tie
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $kept_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
    incr removed
  }

  # Later repairs give every tie load its own cell again unless the group is held.
  $kept setDoNotTouch 1
  $kept_net setDoNotTouch 1
}
utl::info FLW 970 "Tie cells: $ties_before before, [expr {$ties_before - $removed}] after. $kept_alone heavier loads keep their own."

tie_groups::check_ties
