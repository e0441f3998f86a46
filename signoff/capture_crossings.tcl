# Paths between core_clk and ring_clk in capture, under the capture exceptions and without them

proc crossing_lines {report section} {
  set empty {}
  foreach {from to} {ring_clk core_clk core_clk ring_clk} {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                   -group_path_count 5]
      if {![llength $paths]} {
        puts $report [format "%-11s %-8s %-8s %-5s     none" $section $from $to $check]
        lappend empty "$section $from to $to $check"
        continue
      }
      foreach path $paths {
        puts $report [format "%-11s %-8s %-8s %-5s %8.3f  %s -> %s" $section $from $to $check \
                        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $empty
}

set report [open $out.cdc.rpt w]
set constrained_empty [crossing_lines $report constrained]

# Lift the crossing exceptions for the rest of the session only. The timer then pairs the edges
# of both clocks as if one tester edge pulsed both, which the capture protocol never does.
foreach {from to} {ring_clk core_clk core_clk ring_clk} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
}
set lifted_empty [crossing_lines $report lifted]
close $report

foreach {from to} {ring_clk core_clk core_clk ring_clk} {
  foreach delay {max min} {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $out.cdc_lifted.rpt
  }
}

# Every lifted group and every bounded setup group must hold paths, or the report tells nothing.
set missing [concat [lsearch -all -inline -not $constrained_empty *hold] $lifted_empty]
if {[llength $missing]} {
  puts "FAIL: no crossing path in capture for [join $missing {, }]"
  exit 1
}
