# Setup and hold across both levels at one corner and one mode

source [file join [file dirname [info script]] flat_design.tcl]
if {!$flat} {
  error "flat timing needs the top's netlist (FLAT_TOP_NETLIST)"
}

set summary [open $out.summary w]
proc figure {name value} {
  puts $::summary [format "%-18s %s" $name $value]
  puts [format "%-18s %s" $name $value]
}
proc ns {value} {
  format %.3f [sta::time_sta_ui $value]
}

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
figure mode $mode
figure corner $corner
figure setup_wns_ns [ns $setup_wns]
figure setup_tns_ns [ns [sta::total_negative_slack_cmd max]]
figure hold_wns_ns [ns $hold_wns]
figure hold_tns_ns [ns [sta::total_negative_slack_cmd min]]

# Paths across the partition edges, grouped by the pins that they pass. The lanes and credits
# include the hops between neighbours and those to and from the top's lane buffers, and the ring
# both directions and the turnaround in the west strip.
set crossings {
  lanes       {lane_out_valid* lane_out_data*}
  credits     {credit_in*}
  ring        {ring_in_* ring_fwd_* ring_ret_in_* ring_ret_out_*}
  block_ports {blk0_* blk1_*}
  scan        {scan_in* scan_fwd_out* scan_ret_in* scan_ret_out*}
  resets      {core_rst_n ring_rst_n}
}

set report [open $out.crossings.rpt w]
set worst {}
foreach {name patterns} $crossings {
  set names {}
  foreach part $partitions {
    foreach pattern $patterns {
      lappend names $part/$pattern
    }
  }
  puts $report "$name"
  foreach delay {max min} {
    set paths {}
    foreach path [find_timing_paths -through [get_pins $names] -path_delay $delay -group_path_count 5] {
      lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
    }
    set paths [lrange [lsort -real -index 0 $paths] 0 4]
    foreach path $paths {
      puts $report [format "  %-4s %8.3f  %s -> %s" $delay {*}$path]
    }
    if {![llength $paths]} {
      puts $report "  $delay no path"
      continue
    }
    lassign [lindex $paths 0] slack startpoint endpoint
    if {![dict exists $worst $delay] || $slack < [lindex [dict get $worst $delay] 0]} {
      dict set worst $delay [list $slack $name $endpoint]
    }
  }
}
close $report

foreach {delay label} {max setup_boundary min hold_boundary} {
  if {[dict exists $worst $delay]} {
    lassign [dict get $worst $delay] slack name endpoint
    figure $label [format "%.3f %s %s" $slack $name $endpoint]
  } else {
    figure $label "no path"
  }
}
close $summary

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out.setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out.hold.rpt
report_check_types -max_delay -min_delay -recovery -removal -violators -format end -digits 3 > $out.violators.rpt

set slack_failed [expr {$setup_wns < 0 || $hold_wns < 0}]
if {$slack_failed} {
  puts "FAIL: negative slack in mode $mode at the $corner corner"
}

# The crossings' report comes last, because it lifts the capture exceptions.
if {$mode eq "capture"} {
  source [file join [file dirname [info script]] capture_crossings.tcl]
}

if {$slack_failed} {
  exit 1
}
