# Mean register arrivals of the partitions and the top, for the clock trims

# Both corners are loaded, so the early arrival is the fast corner's and the late one the slow
# corner's. Each is scaled back by its derate to the mean insertion that the partition table gives.
set ::corner_scale {slow 1.05 fast 0.95}
set ::insertion {}
set table [open $::env(PARTITION_CLOCK)]
foreach line [split [read $table] "\n"] {
  if {[llength $line] == 4 && [lindex $line 1] eq "core_clk"} {
    dict lappend ::insertion [lindex $line 0] [lindex $line 2] [lindex $line 3]
  }
}
close $table

proc trim_interpolate {points x} {
  set count [expr {[llength $points] / 2}]
  for {set index 1} {$index < $count - 1 && $x > [lindex $points [expr {2 * $index}]]} {incr index} {}
  lassign [lrange $points [expr {2 * $index - 2}] [expr {2 * $index + 1}]] x0 y0 x1 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# The spare flip-flops see no clock edge in mode func, so they count in no level's mean, as in the
# clock report of the final layouts.
set ::top_clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set cell [$pin instance]
  if {![get_property $cell is_macro] && [get_property $cell ref_name] ne "sdf_part"
      && ![string match spare_* [get_full_name $cell]]} {
    lappend ::top_clock_pins $pin
  }
}

# mean register arrival of each level at each corner, as {corner {level mean ...} ...}
proc level_means {} {
  set result {}
  foreach {corner scale} $::corner_scale {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set total 0.0
    foreach pin $::top_clock_pins {
      set total [expr {$total + [get_property $pin $property]}]
    }
    dict set result $corner top [expr {$total / [llength $::top_clock_pins] / $scale}]
    foreach part {u_part0 u_part1 u_part2 u_part3} {
      set pin [get_pins $part/core_clk]
      set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max" : "slew_min"}]]
      dict set result $corner $part [expr {[get_property $pin $property] / $scale \
                                           + [trim_interpolate [dict get $::insertion $corner] $slew]}]
    }
  }
  return $result
}

# offsets of each level against its west neighbour, east less west, as {corner {pair offset ...} ...}
proc neighbour_offsets {} {
  set means [level_means]
  set result {}
  foreach corner {slow fast} {
    set west ""
    foreach level {u_part0 u_part1 u_part2 u_part3 top} {
      if {$west ne ""} {
        dict set result $corner $level [expr {[dict get $means $corner $level] - [dict get $means $corner $west]}]
      }
      set west $level
    }
  }
  return $result
}
