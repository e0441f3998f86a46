# Slew at every pin of the clock trees against its limit

source [file join [file dirname [info script]] flat_design.tcl]

# The forwarded clock ports must keep within 0.2 ns, because the west neighbour's own sign-off
# assumes the edge of a small buffer at its clock pins.
set forwarded_limit 0.2
set forwarded {core_clk_fwd core_clk_slot_fwd[0] core_clk_slot_fwd[1] ring_clk_fwd}

# Clock trees
# The trees are everything that the clock inputs of each level reach through buffers, inverters and
# clock gates, up to the register and SRAM clock pins, and that carries a clock in this mode. The
# walk does not cross a partition edge, so it starts again at each partition's clock pins. Inside a
# partition alone the clock slots carry no clock, so their feedthrough chains are added whole.
set sources [get_ports {core_clk ring_clk}]
foreach part $partitions {
  set sources [concat $sources [get_pins [list $part/core_clk $part/core_clk_slot* $part/ring_clk]]]
}
set nets {}
foreach pin [get_fanout -from $sources -trace_arcs all] {
  if {[sta::is_clock $pin]} {
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
if {![llength $partitions]} {
  foreach pin [get_fanout -from [get_ports {core_clk_slot[*]}]] {
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}

# The timer gives each pin its limit, the smaller of Liberty's and the constraints'.
set pins {}
foreach net [dict keys $nets] {
  with_output_to_variable text { report_check_types -max_slew -net [get_nets $net] -max_count 100000 -digits 4 -verbose }
  foreach {-> pin limit slew} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+(\S+)\s+slew\s+(\S+)} $text] {
    dict set pins $pin [list $slew $limit]
  }
}

# Forwarded clock ports. Flat, a port is a hierarchical pin, and its slew is taken as the worst at
# the driver and the loads of its wire. The ports on u_part0's west edge drive nothing and are left
# out there.
set forwarded_slews {}
if {![llength $partitions]} {
  foreach name $forwarded {
    dict set forwarded_slews $name [get_property [get_ports $name] slew_max]
  }
}
foreach part $partitions {
  foreach name $forwarded {
    set pin [get_pins $part/$name]
    set ends {}
    foreach {found direction} [list [get_fanin -to $pin -pin_levels 1] output [get_fanout -from $pin -pin_levels 1] input] {
      foreach end $found {
        if {![get_property $end is_hierarchical] && [get_property $end direction] eq $direction} {
          lappend ends [get_property $end slew_max]
        }
      }
    }
    if {[llength $ends]} {
      dict set forwarded_slews $part/$name [tcl::mathfunc::max {*}$ends]
    }
  }
}
dict for {label slew} $forwarded_slews {
  set limit $forwarded_limit
  if {[dict exists $pins $label]} {
    set limit [expr {min($limit, [lindex [dict get $pins $label] 1])}]
  }
  dict set pins $label [list $slew $limit]
}

if {![dict size $nets]} {
  error "no clock tree found"
}

set report [open $out.pins.rpt w]
puts $report [format "%-70s %8s %8s" pin slew limit]
set over {}
set worst_slew {}
set worst_margin {}
dict for {pin values} $pins {
  lassign $values slew limit
  puts $report [format "%-70s %8.3f %8.3f" $pin $slew $limit]
  if {$slew > $limit} {
    lappend over $pin
  }
  if {$worst_slew eq "" || $slew > [lindex $worst_slew 1]} {
    set worst_slew [list $pin $slew $limit]
  }
  if {$worst_margin eq "" || $limit - $slew < [lindex $worst_margin 2] - [lindex $worst_margin 1]} {
    set worst_margin [list $pin $slew $limit]
  }
}
close $report

set summary [open $out.summary w]
proc line {text} {
  puts $::summary $text
  puts $text
}
line "Clock slew at the $corner corner, mode $mode: [dict size $pins] pins on [dict size $nets] nets"
line [format "worst slew        %.3f ns (limit %.3f) at %s" {*}[lrange $worst_slew 1 2] [lindex $worst_slew 0]]
line [format "least margin      %.3f ns (limit %.3f) at %s" {*}[lrange $worst_margin 1 2] [lindex $worst_margin 0]]
set worst_forwarded [lindex [lsort -real -decreasing -index 1 [lmap pin [dict keys $forwarded_slews] { list $pin {*}[dict get $pins $pin] }]] 0]
line [format "forwarded clocks  %.3f ns (limit %.3f) at %s" {*}[lrange $worst_forwarded 1 2] [lindex $worst_forwarded 0]]
foreach pin $over {
  line [format "FAIL: %s slew %.3f ns over its limit of %.3f ns" $pin {*}[dict get $pins $pin]]
}
close $summary
if {[llength $over]} {
  exit 1
}
