# Checks and figures of the placed top, slow corner
set platform $::env(PLATFORM_DIR)
set mode $::env(SIGNOFF_MODE)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PART_VIEWS)/sdf_part_slow.lib
read_db $::env(TOP_RESULTS)/3_place.odb

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Constraints: every object that the SDC names must exist
with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[WARNING STA-\d+\]} $line]} {
    fail "constraint in mode $mode: $line"
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints. An end that only a set_max_delay times is listed by check_setup too, so
# each end is looked up again.
# The spare clock gates stay closed in mode func, so the spare flops and the scan paths that they
# launch have no clock there. Mode shift opens the gates and runs the same check without exception.
proc spare_launched {endpoint} {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match spare_*_flop_* [$inst getName]]} {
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
    if {[string match spare_*_flop_* [$driver getName]]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
puts -nonewline $setup_messages
set behind_spares 0
foreach line [split $setup_messages "\n"] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match Warning* $endpoint]} {
    continue
  }
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  with_output_to_variable paths {report_checks -to $object -format end}
  if {![regexp {\((MET|VIOLATED)\)} $paths]} {
    if {$mode eq "func" && [spare_launched $endpoint]} {
      incr behind_spares
      continue
    }
    fail "unconstrained endpoint in mode $mode: $endpoint"
  }
}
puts "$behind_spares ends behind the closed spare clock gates, untimed in mode $mode"

# Partitions: fixed, unmirrored, inside the die, on the grid, up to the north edge and apart by at
# most a channel
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set partitions {}
set part_y [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend partitions [list [$box xMin] $name]
  set part_y [expr {min($part_y, [$box yMin])}]
  if {![$inst isFixed] || [$inst getOrient] ne "R0"} {
    fail "$name is [$inst getPlacementStatus] [$inst getOrient], not fixed R0"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] != [$die yMax]} {
    fail "$name does not reach the north edge inside the die"
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions placed, four expected"
}
set east_edge {}
foreach entry $partitions {
  set box [[$block findInst [lindex $entry 1]] getBBox]
  if {[$box yMin] != $part_y} {
    fail "[lindex $entry 1] is not in line with the other partitions"
  }
  if {$east_edge ne ""} {
    set channel [ord::dbu_to_microns [expr {[$box xMin] - $east_edge}]]
    if {$channel < 0 || $channel > 20.0} {
      fail "channel west of [lindex $entry 1] is $channel um"
    }
  }
  set east_edge [$box xMax]
}

# Legal placement. Cells stand in the top region, the west strip holds only the tie cells of
# u_part0's inputs, and under the partitions only block port buffers stand, in the south row.
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set strip_x [$die xMin]
set region_x [$die xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $part_y} {
    if {[$box xMin] == [$die xMin]} {
      set strip_x [expr {max($strip_x, [$box xMax])}]
    } else {
      set region_x [expr {min($region_x, [$box xMin])}]
    }
  }
}
foreach group {strip region south} {
  set cells($group) 0
  set area($group) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $strip_x} {
    set group strip
    # A tie cell may have a buffer behind it where the pin passes its capacitance limit.
    set tie [string match sg13g2_tie* [$master getName]]
    set behind_tie 0
    set loads_ok 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_master [[[$other getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [$other isOutputSignal] && [string match sg13g2_tie* $other_master]} {
          set behind_tie 1
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal] && [[$other getInst] getName] ne "u_part0"
            && !($tie && [string match sg13g2_buf_* $other_master])} {
          set loads_ok 0
        }
      }
    }
    set west_tie [expr {$loads_ok && ($tie || ($behind_tie && [string match sg13g2_buf_* [$master getName]]))}]
    if {!$west_tie} {
      fail "[$inst getName] stands in the west strip but is no tie cell of u_part0"
    }
  } elseif {[$box xMin] >= $region_x} {
    set group region
  } elseif {[$box yMax] <= $part_y} {
    set group south
    set to_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
        set to_port 1
      }
    }
    if {!$to_port} {
      fail "[$inst getName] stands in the south row but serves no port"
    }
  } else {
    fail "[$inst getName] lies in a channel or over a partition"
    continue
  }
  # Fill and decap cells (CORE SPACER) count as empty sites.
  if {![$master isFiller]} {
    incr cells($group)
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Spare cells: gates and ties held from repair, flops and clock gates left to the tree builder, and
# the report of the sets and their coverage over the top region's rows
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
    fail "spare cell [$inst getName] ($master) is not dont_touch"
  } elseif {$kind in {flop clock_gate} && $held} {
    fail "spare cell [$inst getName] ($master) is dont_touch, which stops the tree builder"
  }
  if {$kind eq "low"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch])} {
        fail "net of spare tie cell [$inst getName] is not dont_touch"
      }
    }
    continue
  }
  set box [$inst getBBox]
  dict lappend spare_sets $index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![dict size $spare_sets]} {
  fail "no spare cells"
}

# Coverage: the largest Manhattan distance from a site centre of the top region to the farthest cell
# of the nearest set. Along a row a set's distance is max(x + a, b - x), so the worst site lies at a
# row end or next to a point where one set's rising edge meets another's falling edge.
set coverage 0
set worst_site {0 0}
set region_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $region_x || ![dict size $spare_sets]} {
    continue
  }
  set site [[$row getSite] getWidth]
  set count [expr {[$box dx] / $site}]
  incr region_sites $count
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [dict values [dict map {index spare_cells} $spare_sets {
    set a -1e12
    set b -1e12
    foreach cell $spare_cells {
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

if {$mode eq "func"} {
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(TOP_OUT)/spares.rpt w]
  puts $report "Spare cells of the placed top"
  puts $report ""
  puts $report [format "%-24s %6s" Cell Count]
  dict for {master count} $spare_masters {
    puts $report [format "%-24s %6d" $master $count]
  }
  puts $report ""
  puts $report [format "%-4s %10s %10s %6s %12s" Set "x (um)" "y (um)" Cells "Spread (um)"]
  dict for {index spare_cells} $spare_sets {
    set sum_x 0
    set sum_y 0
    foreach cell $spare_cells {
      incr sum_x [lindex $cell 0]
      incr sum_y [lindex $cell 1]
    }
    set centre_x [expr {$sum_x / [llength $spare_cells]}]
    set centre_y [expr {$sum_y / [llength $spare_cells]}]
    set spread [tcl::mathfunc::max {*}[lmap cell $spare_cells {
      expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}
    }]]
    puts $report [format "%-4d %10.2f %10.2f %6d %12.1f" $index [expr {$centre_x / double($dbu)}] \
      [expr {$centre_y / double($dbu)}] [llength $spare_cells] [expr {$spread / double($dbu)}]]
  }
  puts $report ""
  puts $report [format "coverage %.1f um over %d sites of the top region, worst at (%.2f, %.2f) um" \
    [expr {$coverage / double($dbu)}] $region_sites {*}[lmap value $worst_site {expr {$value / double($dbu)}}]]
  close $report
}

# Every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] < [$die xMin] || [$wire yMin] < [$die yMin] || [$wire xMax] > [$die xMax] || [$wire yMax] > [$die yMax]} {
        fail "$net shape on [[$wire getTechLayer] getName] leaves the die"
      }
    }
  }
}

# TopMetal2 spacing (TM2.bR): 5 um between lines where one is wider than 5 um and they run side
# by side for more than 50 um
set wide [ord::microns_to_dbu 5.0]
set run [ord::microns_to_dbu 50.0]
set lines {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $net]
      }
    }
  }
}
set narrowest_gap ""
foreach first $lines {
  lassign $first ax0 ay0 ax1 ay1 anet
  foreach second $lines {
    lassign $second bx0 by0 bx1 by1 bnet
    if {$by0 < $ay1} {
      continue
    }
    set gap [expr {$by0 - $ay1}]
    set parallel [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set width [expr {max($ay1 - $ay0, $by1 - $by0)}]
    if {$width > $wide && $parallel > $run} {
      if {$narrowest_gap eq "" || $gap < $narrowest_gap} {
        set narrowest_gap $gap
      }
      if {$gap < $wide && !($gap == 0 && $anet eq $bnet)} {
        fail "TopMetal2 $anet at [ord::dbu_to_microns $ay1] and $bnet at [ord::dbu_to_microns $by0] are [ord::dbu_to_microns $gap] um apart"
      }
    }
  }
}

# Figures
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set row_area(region) 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $region_x} {
    set row_area(region) [expr {$row_area(region) + double([$box xMax] - max([$box xMin], $region_x)) * [$box dy]}]
  }
}
puts "mode: $mode"
puts [format "die: %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "top region: %d cells, %.0f um2, utilization %.1f %%" $cells(region) \
  [expr {$area(region) / $dbu_area}] [expr {100.0 * $area(region) / $row_area(region)}]]
puts [format "spare cells: %d sets, coverage %.1f um" [dict size $spare_sets] \
  [expr {$coverage / double([$block getDbUnitsPerMicron])}]]
puts [format "west strip: %d cells, %.0f um2" $cells(strip) [expr {$area(strip) / $dbu_area}]]
puts [format "south row: %d cells, %.0f um2" $cells(south) [expr {$area(south) / $dbu_area}]]
puts [format "TopMetal2: %d shapes, narrowest gap between wide lines %.2f um" [llength $lines] \
  [ord::dbu_to_microns $narrowest_gap]]
puts [format "slow corner: wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}

if {[llength $failures] > 0} {
  puts "[llength $failures] placement checks failed"
  exit 1
}
puts "placement checks passed"
