# Timing of a saved stage at one corner and one mode, with the tree built
source [file join [file dirname [info script]] corner_libs.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(STAGE_CORNER)
set out $::env(REPORT_OUT)

foreach lib [corner_libs $platform $corner] {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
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
  puts $::summary [format "%-28s %s" $name $value]
  puts [format "%-28s %s" $name $value]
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
  foreach path [find_timing_paths -path_delay $delay -group_path_count 12 -sort_by_slack] {
    puts $paths [format "%-14s %-55s %-55s %8.3f" [$path path_group] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                   [get_property $path slack]]
  }
}
close $paths
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $out.setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $out.hold.rpt

# clock tree
report_clock_latency -digits 3 > $out.clocks.rpt
report_clock_skew -digits 3 >> $out.clocks.rpt
report_clock_skew -hold -digits 3 >> $out.clocks.rpt

# Each SRAM clock pin against the registers that take its read data
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set readers [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]
  set arrivals [lmap pin [get_pins -of_objects [get_cells -of_objects $readers] -filter "name == CLK"] {
    get_property $pin arrival_max_rise
  }]
  figure "sram $name" [format "clock %.3f ns, read registers %.3f to %.3f ns" $clock_arrival \
                         [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Feedthrough chains, from input to output port. A chain on a clock is read at its last buffer,
# since its output port carries a generated clock of its own.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach output [$block getBTerms] {
  set net [$output getNet]
  if {$net eq "NULL" || ![string match feedthrough_* [$net getName]]} {
    continue
  }
  set last [[lindex [$net getITerms] 0] getInst]
  set first [$block findInst [regsub {_\d+$} [$last getName] _1]]
  set net [[$first findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  set input_name [[lindex [$net getBTerms] 0] getName]
  if {$input_name in $clock_sources} {
    set pin [get_pins [$last getName]/X]
    set delay [format "%.3f to %.3f ns (clock)" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  } else {
    set path [lindex [find_timing_paths -from [get_ports $input_name] -to [get_ports [$output getName]] -unconstrained] 0]
    set delay [expr {$path eq "" ? "constant in this mode" : [format "%.3f ns" [get_property $path arrival]]}]
  }
  figure "chain [$output getName]" "$delay from $input_name"
}

# electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.rpt
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]
figure fanout_violations [sta::max_fanout_violation_count]

# area
set dbu [$block getDefUnits]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
figure cell_area_um2 [format %.0f $cell_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / (double([$core dx]) * [$core dy] / $dbu / $dbu)}]]

# Scan enable tree, measured with the enable free
unset_case_analysis [get_ports scan_en]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == SCE"]
set worst_fanout 0
set buffers 0
foreach cell [get_fanin -to $enables -only_cells -trace_arcs all] {
  if {[get_full_name $cell] eq "" || ![regexp {^sg13g2_(buf|inv)_} [get_property [get_property $cell liberty_cell] name]]} {
    continue
  }
  incr buffers
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set fanout [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
}
figure scan_enable_tree [format "%d cells, largest fanout %d, worst slew at an enable %.3f ns" $buffers $worst_fanout \
                           [tcl::mathfunc::max {*}[lmap pin $enables {get_property $pin slew_max}]]]

close $summary
