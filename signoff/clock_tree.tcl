# Clock insertion delay at every register, by level, and the SRAM clocks against their read registers

source [file join [file dirname [info script]] flat_design.tcl]

set summary [open $out.summary w]
proc line {text} {
  puts $::summary $text
  puts $text
}
set failures 0
proc fail {text} {
  line "FAIL: $text"
  incr ::failures
}

# Insertion is taken midway between the early and the late arrival, so the derates cancel.
proc insertion {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc group_of {name} {
  if {![llength $::partitions]} {
    return sdf_part
  }
  if {[regexp {^(u_part\d)/} $name -> part]} {
    return $part
  }
  return top
}

set groups [expr {[llength $partitions] ? [concat $partitions top] : "sdf_part"}]
line "Clock insertion at the $corner corner, mode $mode (ns)"
line [format "%-10s %-10s %9s %8s %8s %8s %8s" clock level registers min max mean spread]
foreach clock {core_clk ring_clk} {
  # Registers behind a clock gate whose enable is tied off see no clock edge (u_part0's lane
  # stations, for one), and are counted apart.
  set times {}
  set stopped 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    if {[get_property $pin arrival_max_rise] eq "-INF"} {
      incr stopped
      continue
    }
    dict lappend times [group_of [get_full_name $pin]] [insertion $pin]
  }
  if {$stopped} {
    line "$clock: $stopped registers without a clock edge in this mode"
  }
  foreach group $groups {
    if {![dict exists $times $group]} {
      fail "$clock reaches no register in $group"
      continue
    }
    set values [dict get $times $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $group $mean
    line [format "%-10s %-10s %9d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] $low $high $mean \
            [expr {$high - $low}]]
  }
}

# Offsets between levels
# The port budgets assume at most 0.05 ns of core_clk offset between neighbours (the top counts as
# the east neighbour of u_part3) and 0.15 ns between the top and u_part0, and a ring clock that
# reaches each partition no more than 2.0 ns after its east neighbour.
if {[llength $partitions]} {
  set core [dict get $means core_clk]
  set ring [dict get $means ring_clk]
  set core_means [dict values $core]
  line [format "core_clk spread of the level means: %.3f ns" \
          [expr {[tcl::mathfunc::max {*}$core_means] - [tcl::mathfunc::min {*}$core_means]}]]
  foreach {west east} {u_part0 u_part1 u_part1 u_part2 u_part2 u_part3 u_part3 top} {
    set offset [expr {[dict get $core $east] - [dict get $core $west]}]
    set delay [expr {[dict get $ring $west] - [dict get $ring $east]}]
    line [format "%-8s less %-8s core_clk %7.3f ns, ring_clk %7.3f ns" $east $west $offset [expr {-$delay}]]
    if {abs($offset) > 0.05} {
      fail [format "core_clk offset of %.3f ns between %s and %s, over 0.05 ns" $offset $east $west]
    }
    if {$east ne "top" && ($delay > 2.0 || $delay < 0)} {
      fail [format "ring_clk reaches %s %.3f ns after %s, outside 0 to 2.0 ns" $west $delay $east]
    }
  }
  set offset [expr {[dict get $core top] - [dict get $core u_part0]}]
  line [format "top      less u_part0  core_clk %7.3f ns" $offset]
  if {abs($offset) > 0.15} {
    fail [format "core_clk offset of %.3f ns between the top and u_part0, over 0.15 ns" $offset]
  }
}

# SRAM clocks
# A read register loads the word that its SRAM reads on the same edge, so the SRAM clock pin must
# not arrive later than any of its read registers.
line [format "%-40s %8s %8s %8s" "SRAM clock against read registers" clock first last]
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/A_CLK]
  set readers [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]
  set times [lmap pin [get_pins -of_objects [get_cells -of_objects $readers] -filter "name == CLK"] { insertion $pin }]
  set sram_time [insertion $clock_pin]
  set first [tcl::mathfunc::min {*}$times]
  line [format "%-40s %8.3f %8.3f %8.3f" $name $sram_time $first [tcl::mathfunc::max {*}$times]]
  if {$sram_time > $first} {
    fail [format "%s clock arrives %.3f ns after its first read register" $name [expr {$sram_time - $first}]]
  }
}

report_clock_latency -digits 3 > $out.latency.rpt
close $summary
if {$failures} {
  exit 1
}
