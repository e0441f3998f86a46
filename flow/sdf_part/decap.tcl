# Decap cells in the free sites before detailed routing, and their check after it

# Every decap of the record must stand where it was placed, on its own master and fixed, and no
# other cell may be of a decap master.
proc decap_check {record stage} {
  set block [ord::get_db_block]
  set orients {R0 N MX FS MY FN R180 S}
  if {![file isfile $record]} {
    utl::error FLW 980 "No decap record at $record."
  }
  set placed {}
  set masters {}
  set file [open $record]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} {
      dict set placed [lindex $line 0] [lrange $line 1 end]
      dict set masters [lindex $line 1] 1
    }
  }
  close $file
  set count [dict size $placed]
  if {$count == 0} {
    utl::error FLW 981 "The decap record $record holds no cell."
  }

  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [dict get $orients [$inst getOrient]]]
    if {![dict exists $placed $name]} {
      if {[dict exists $masters [lindex $now 0]]} {
        lappend faults "$name ($now) was not placed with the decap"
      }
      continue
    }
    if {$now ne [dict get $placed $name]} {
      lappend faults "$name is $now, placed as [dict get $placed $name]"
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIXED"
    }
    dict unset placed $name
  }
  dict for {name cell} $placed {
    lappend faults "$name ($cell) is gone"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 982 "[llength $faults] of $count decap cells changed in $stage: [join [lrange $faults 0 9] {; }]."
  }
  utl::info FLW 983 "All $count decap cells stand as placed after $stage."
}

# On its own, with STAGE_ODB, the script checks that layout against the record. In the flow it
# places the decap, and the post-route stages of the same session call decap_check.
if {[info exists ::env(STAGE_ODB)]} {
  read_db $::env(STAGE_ODB)
  decap_check $::env(DECAP_RECORD) $::env(DECAP_STAGE)
  exit
}

set block [ord::get_db_block]
set prefix $::env(DECAP_PREFIX)
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    utl::error FLW 984 "The layout holds decap cells already ([$inst getName])."
  }
}

# cells, widest first, with their capacitance in fF
set cells {}
foreach {name capacitance} $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 985 "Decap cell $name is in no library."
  }
  lappend cells [list $master $capacitance [$master getWidth]]
}
set cells [lsort -integer -decreasing -index 2 $cells]

# reserve around the cells that the post-route stages resize, buffer or legalize
set distance [ord::microns_to_dbu $::env(DECAP_RESERVE_DISTANCE)]
set reserve {}
foreach inst [$block getInsts] {
  foreach pattern $::env(DECAP_RESERVE_INSTANCES) {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend reserve [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                            [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
      break
    }
  }
}
if {[llength $reserve] == 0} {
  utl::error FLW 986 "No instance matches the decap reserve ($::env(DECAP_RESERVE_INSTANCES))."
}

# Free site runs of one row, as {first last} site indices, between the given boxes
proc free_runs {row boxes} {
  set box [$row getBBox]
  set x0 [$box xMin]
  set step [$row getSpacing]
  set taken {}
  foreach other $boxes {
    lassign $other xmin ymin xmax ymax
    if {$ymin < [$box yMax] && $ymax > [$box yMin] && $xmin < [$box xMax] && $xmax > $x0} {
      lappend taken [list [expr {($xmin - $x0) / $step}] [expr {($xmax - $x0 + $step - 1) / $step}]]
    }
  }
  set runs {}
  set next 0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span first end
    if {$first > $next} {
      lappend runs [list $next [expr {$first - 1}]]
    }
    set next [expr {max($next, $end)}]
  }
  if {$next < [$row getSiteCount]} {
    lappend runs [list $next [expr {[$row getSiteCount] - 1}]]
  }
  return $runs
}

proc run_sites {runs} {
  set sites 0
  foreach run $runs {
    incr sites [expr {[lindex $run 1] - [lindex $run 0] + 1}]
  }
  return $sites
}

# placed cells and blockages by the rows that they touch, on the rows' common pitch
set rows [lmap row [$block getRows] {expr {[string match $::env(DECAP_ROWS) [$row getName]] ? $row : [continue]}}]
if {[llength $rows] == 0} {
  utl::error FLW 979 "No row matches $::env(DECAP_ROWS)."
}
set row_y0 [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
set row_height [[[lindex $rows 0] getBBox] dy]
set occupied {}
set boxes [lmap inst [$block getInsts] {$inst getBBox}]
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach box $boxes {
  set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
  set last [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    dict lappend occupied [expr {$row_y0 + $k * $row_height}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cells in every free run outside the reserve, widest first, in the row's orientation. The
# database's FIRM status is what DEF writes as FIXED.
set free_sites 0
set reserve_sites 0
set left_sites 0
set index 0
set placed {}
set record [open $::env(RESULTS_DIR)/5_2_decap.txt w]
set orients {R0 N MX FS MY FN R180 S}
foreach row $rows {
  set box [$row getBBox]
  set step [$row getSpacing]
  set here [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
  set runs [free_runs $row $here]
  set open_runs [free_runs $row [concat $here $reserve]]
  incr free_sites [run_sites $runs]
  incr reserve_sites [expr {[run_sites $runs] - [run_sites $open_runs]}]
  foreach run $open_runs {
    lassign $run site last
    foreach cell $cells {
      lassign $cell master capacitance width
      set span [expr {$width / $step}]
      while {$site + $span - 1 <= $last} {
        set inst [odb::dbInst_create $block $master $prefix$index]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $site * $step}] [$box yMin]
        $inst setPlacementStatus FIRM
        puts $record "$prefix$index [$master getName] [$inst getLocation] [dict get $orients [$inst getOrient]]"
        dict incr placed [$master getName]
        incr site $span
        incr index
      }
    }
    incr left_sites [expr {$last - $site + 1}]
  }
}
close $record
if {$index == 0} {
  utl::error FLW 987 "No decap cell found room in the rows $::env(DECAP_ROWS)."
}

global_connect
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      utl::error FLW 988 "Decap [$inst getName] pin [[$iterm getMTerm] getName] is not on its supply net."
    }
  }
}

# Report: cells by type, capacitance between VDD and VSS, and the sites left free
set report [open $::env(REPORTS_DIR)/5_2_decap.rpt w]
puts $report "Decap cells, placed FIXED before detailed routing (instance prefix $prefix)"
puts $report ""
puts $report [format "%-18s %8s %8s %12s %16s" Cell Count Sites "fF a cell" "Capacitance, pF"]
set total_cap 0.0
set total_sites 0
foreach cell $cells {
  lassign $cell master capacitance width
  set count [expr {[dict exists $placed [$master getName]] ? [dict get $placed [$master getName]] : 0}]
  set sites [expr {$count * $width / $step}]
  set cap [expr {$count * $capacitance / 1000.0}]
  puts $report [format "%-18s %8d %8d %12.1f %16.1f" [$master getName] $count $sites $capacitance $cap]
  set total_cap [expr {$total_cap + $cap}]
  incr total_sites $sites
}
puts $report [format "%-18s %8d %8d %12s %16.1f" total $index $total_sites "" $total_cap]
puts $report ""
puts $report [format "Capacitance per rail (VDD to VSS): %.1f pF" $total_cap]
puts $report ""
puts $report "Free sites in the rows $::env(DECAP_ROWS)"
puts $report [format "  %-52s %8d" "before the decap" $free_sites]
puts $report [format "  %-52s %8d" "taken by decap" $total_sites]
puts $report [format "  %-52s %8d" "kept free in the reserve" $reserve_sites]
puts $report [format "  %-52s %8d" "left free outside the reserve (runs too short)" $left_sites]
puts $report [format "  %-52s %8d" "free after the decap, for the repair and fill" [expr {$reserve_sites + $left_sites}]]
puts $report ""
puts $report "Reserve: no decap within $::env(DECAP_RESERVE_DISTANCE) um of [llength $reserve] instances ($::env(DECAP_RESERVE_INSTANCES))"
close $report
utl::info FLW 989 [format "Placed %d decap cells, %.1f pF, in %d of %d free sites; %d sites kept free in the reserve." \
                     $index $total_cap $total_sites $free_sites $reserve_sites]
