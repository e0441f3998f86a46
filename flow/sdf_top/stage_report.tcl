# Timing of a saved top stage at one corner, with the partitions by their timing views
set platform $::env(PLATFORM_DIR)
set corner $::env(STAGE_CORNER)
set out $::env(REPORT_OUT)
set cells [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

read_liberty $platform/lib/sg13g2_stdcell_[dict get $cells $corner].lib
read_liberty $::env(PART_VIEWS)/sdf_part_$corner.lib
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
switch $::env(STAGE_PARASITICS) {
  placement {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out.spef
    read_spef $out.spef
  }
}

set summary [open $out.summary w]
proc figure {name value} {
  puts $::summary [format "%-30s %s" $name $value]
  puts [format "%-30s %s" $name $value]
}

# slack
figure setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_violations [sta::endpoint_violation_count min]

set paths [open $out.paths w]
foreach delay {max min} {
  puts $paths "worst $delay paths"
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -sort_by_slack] {
    puts $paths [format "%-14s %-55s %-55s %8.3f" [$path path_group] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                   [get_property $path slack]]
  }
}
close $paths
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $out.setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $out.hold.rpt

# Clock balance: each partition's registers come its own tree's mean insertion after its clock pin.
# The insertion for the pin's slew is taken from the routed partition.
set insertion {}
set table [open $::env(PARTITION_CLOCK)]
foreach line [split [read $table] "\n"] {
  if {[llength $line] == 4 && [lindex $line 0] eq $corner} {
    dict lappend insertion [lindex $line 1] [lindex $line 2] [lindex $line 3]
  }
}
close $table

proc interpolate {points x} {
  set count [expr {[llength $points] / 2}]
  for {set index 1} {$index < $count - 1 && $x > [lindex $points [expr {2 * $index}]]} {incr index} {}
  lassign [lrange $points [expr {2 * $index - 2}] [expr {2 * $index + 1}]] x0 y0 x1 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc pin_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

foreach clock {core_clk ring_clk} {
  set top_mean [mean_clock_arrival $clock]
  figure "$clock top registers" [format "%.3f ns" $top_mean]
  foreach part {u_part3 u_part2 u_part1 u_part0} {
    if {$clock eq "ring_clk" && $part ne "u_part3"} {
      continue
    }
    set pin [get_pins $part/$clock]
    set slew [get_property $pin slew_max]
    set registers [expr {[pin_arrival $pin] + [interpolate [dict get $insertion $clock] $slew]}]
    figure "$clock $part registers" [format "%.3f ns (%+.3f), pin %.3f ns, slew %.3f ns" $registers \
                                       [expr {$registers - $top_mean}] [pin_arrival $pin] $slew]
  }
}
foreach pin {core_clk_slot[2] core_clk_slot[1] core_clk_slot[0] core_clk} {
  set pin [get_pins u_part3/$pin]
  figure "clock pin [get_full_name $pin]" [format "%.3f ns, slew %.3f ns" [pin_arrival $pin] [get_property $pin slew_max]]
}
report_clock_latency -digits 3 > $out.clocks.rpt
report_clock_skew -digits 3 >> $out.clocks.rpt
report_clock_skew -hold -digits 3 >> $out.clocks.rpt

# electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.rpt
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]
figure fanout_violations [sta::max_fanout_violation_count]

# cells and utilization of the top region
set dbu [$block getDefUnits]
set region_x [[$block getDieArea] xMax]
set row_area 0
foreach row [$block getRows] {
  if {[string match TOP_ROW_* [$row getName]]} {
    set box [$row getBBox]
    set region_x [expr {min($region_x, [$box xMin])}]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
set cell_area 0
set region_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[[$inst getBBox] xMin] >= $region_x} {
    set region_area [expr {$region_area + $area}]
  }
}
figure cell_area_um2 [format %.0f $cell_area]
figure region_utilization_pct [format %.1f [expr {100.0 * $region_area / $row_area}]]

# Buffer trees of scan_en and test_mode, measured with the pins free
proc buffer_tree {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set worst_fanout 0
  set leaves {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend leaves [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set worst_slew [tcl::mathfunc::max {*}[lmap pin $leaves {get_property [get_pins $pin] slew_max}]]
  figure "$port tree" [format "%d cells, %d loads, largest fanout %d, worst slew at a load %.3f ns" $buffers \
                         [llength $leaves] $worst_fanout $worst_slew]
}
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_tree $block scan_en
buffer_tree $block test_mode

close $summary
