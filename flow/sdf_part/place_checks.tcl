# Placed partition: checks, timing at the slow corner and the files for later stages
set platform $::env(PLATFORM_DIR)
set results $::env(PART_RESULTS)
set out $::env(PART_OUT)
file mkdir $out
set failures {}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# constraints: every object that the SDC names must exist
with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[WARNING (STA-\d+)\]} $line -> code]} {
    lappend failures "constraint: $line"
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints. The list of check_setup also holds ends that only a set_max_delay
# times and ports that carry a generated clock, so each end is looked up again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set unconstrained {}
foreach line [lrange [split [exec cat $out/unconstrained.rpt] "\n"] 1 end] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || $endpoint in $clock_ports} {
    continue
  }
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  with_output_to_variable paths {report_checks -to $object -format end}
  if {![regexp {\((MET|VIOLATED)\)} $paths]} {
    lappend unconstrained $endpoint
  }
}

# The spare clock gates stay closed in mode func, so the spare flops, the lockup latches behind them
# and the scan paths that they launch are untimed there. Such an end passes only if it is timed once scan_en opens the gates.
proc spare_launched {block endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[regexp {^(spare_\d+_flop_|scan_lockup_)} [$inst getName]]} {
      return 1
    }
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      return 0
    }
    set net [[$inst findITerm SCD] getNet]
  } else {
    set net [[$block findBTerm $endpoint] getNet]
  }
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[regexp {^(spare_\d+_flop_|scan_lockup_)} [$driver getName]]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set behind_spares [lmap endpoint $unconstrained {expr {[spare_launched $block $endpoint] ? $endpoint : [continue]}}]
set unconstrained [lmap endpoint $unconstrained {expr {$endpoint in $behind_spares ? [continue] : $endpoint}}]
set_case_analysis 1 [get_ports scan_en]
set timed 0
foreach endpoint $behind_spares {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  with_output_to_variable paths {report_checks -to $object -format end}
  if {[regexp {\((MET|VIOLATED)\)} $paths]} {
    incr timed
  } else {
    lappend unconstrained $endpoint
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "$timed of [llength $behind_spares] ends behind the closed spare clock gates in mode func are timed with scan_en high"
if {[llength $unconstrained] > 0} {
  lappend failures "unconstrained endpoints: [join $unconstrained {, }]"
}

# macros: placed, fixed in place, inside the core and clear of each other
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies: every supply pin on its net, and each net one connected grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
    lappend failures "grid $net: $message"
  }
}

# spare cells: gates and ties held from repair, flops and clock gates left to the tree builder
set spare_sets {}
set spare_masters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(gate|flop|clock_gate|low)(_\d+)?$} [$inst getName] -> index kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict incr spare_masters $master
  set held [$inst isDoNotTouch]
  if {$kind in {gate low} && !$held} {
    lappend failures "spare cell [$inst getName] ($master) is not dont_touch"
  } elseif {$kind in {flop clock_gate} && $held} {
    lappend failures "spare cell [$inst getName] ($master) is dont_touch, which stops the tree builder"
  }
  if {$kind eq "low"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch])} {
        lappend failures "net of spare tie cell [$inst getName] is not dont_touch"
      }
    }
    continue
  }
  set box [$inst getBBox]
  dict lappend spare_sets $index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![dict size $spare_sets]} {
  lappend failures "no spare cells"
}

# Coverage: the largest Manhattan distance from a site centre of every row, the SRAM gaps included, to the farthest cell of
# the nearest set. Along a row a set's distance is max(x + a, b - x), so the worst site lies at a
# row end or next to a point where one set's rising edge meets another's falling edge.
set stack_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set stack_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set coverage 0
set worst_site {0 0}
set band_sites 0
foreach row [expr {[dict size $spare_sets] ? [$block getRows] : {}}] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set count [expr {[$box dx] / $site}]
  incr band_sites $count
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [dict values [dict map {index cells} $spare_sets {
    set a -1e12
    set b -1e12
    foreach cell $cells {
      lassign $cell cell_x cell_y
      set a [expr {max($a, abs($y - $cell_y) - $cell_x)}]
      set b [expr {max($b, abs($y - $cell_y) + $cell_x)}]
    }
    list $a $b
  }]]
  set candidates [list 0 [expr {$count - 1}]]
  foreach rise $edges {
    foreach fall $edges {
      set k [expr {int(floor((([lindex $fall 1] - [lindex $rise 0]) / 2.0 - [$box xMin]) / $site - 0.5))}]
      lappend candidates [expr {max(0, min($count - 1, $k))}] [expr {max(0, min($count - 1, $k + 1))}]
    }
  }
  foreach k [lsort -unique -integer $candidates] {
    set x [expr {[$box xMin] + ($k + 0.5) * $site}]
    set nearest [tcl::mathfunc::min {*}[lmap edge $edges {
      expr {max($x + [lindex $edge 0], [lindex $edge 1] - $x)}
    }]]
    if {$nearest > $coverage} {
      set coverage $nearest
      set worst_site [list $x $y]
    }
  }
}

set report [open $out/spares.rpt w]
puts $report "Spare cells of the placed partition"
puts $report ""
puts $report [format "%-24s %6s" Cell Count]
dict for {master count} $spare_masters {
  puts $report [format "%-24s %6d" $master $count]
}
puts $report ""
puts $report [format "%-4s %10s %10s %6s %12s" Set "x (um)" "y (um)" Cells "Spread (um)"]
dict for {index cells} $spare_sets {
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    incr sum_x [lindex $cell 0]
    incr sum_y [lindex $cell 1]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set spread [tcl::mathfunc::max {*}[lmap cell $cells {
    expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}
  }]]
  puts $report [format "%-4d %10.2f %10.2f %6d %12.1f" $index [expr {$centre_x / double($dbu)}] \
    [expr {$centre_y / double($dbu)}] [llength $cells] [expr {$spread / double($dbu)}]]
}
puts $report ""
puts $report [format "coverage %.1f um over %d sites of the rows, worst at (%.2f, %.2f) um" \
  [expr {$coverage / double($dbu)}] $band_sites {*}[lmap value $worst_site {expr {$value / double($dbu)}}]]
close $report
puts [exec cat $out/spares.rpt]

# timing at the slow corner, with the OCV derates of the constraints
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $out/critical_path.rpt
set worst [open $out/worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 4 -sort_by_slack] {
  puts $worst [format "%-12s %-50s %-55s %8.3f" [$path path_group] [get_full_name [$path startpoint]] \
                 [get_full_name [$path endpoint]] [expr {[$path slack] * 1e9}]]
}
close $worst
report_design_area > $out/area.rpt
puts [exec cat $out/timing.rpt]
puts [exec cat $out/worst_paths.rpt]
puts [exec cat $out/area.rpt]

# layout for the next stages, and netlists for the equivalence check
write_db $out/sdf_part.odb
write_def $out/sdf_part.def
write_verilog $out/sdf_part.v
foreach bterm [$block getBTerms] {
  if {[string match {scan_fwd_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out/sdf_part_noscan.v

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "All placement checks passed."
