# Clock insertion at core_clk and the clock slot chain delays of one routed partition at one corner
source [file join [file dirname [info script]] .. flow sdf_part corner_libs.tcl]
set corner $::env(CLOCK_CORNER)

foreach lib [corner_libs $::env(PLATFORM_DIR) $corner] {
  read_liberty $lib
}
read_db $::env(PART_ODB)
set block [ord::get_db_block]

# clock slot chains
# Each core_clk_slot input starts a chain of feedthrough buffers that ends at one output port.
set chains {}
foreach bterm [$block getBTerms] {
  set input [$bterm getName]
  if {![regexp {^core_clk_slot\[(\d+)\]$} $input -> slot] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set buffers {}
  while {$net ne "NULL" && [llength $buffers] < 20} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match feedthrough_buffer_core_clk_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend buffers "[$next getName] ([[$next getMaster] getName])"
    set net NULL
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set outputs [expr {$net eq "NULL" ? {} : [lmap port [$net getBTerms] {
    expr {[$port getIoType] eq "OUTPUT" ? [$port getName] : [continue]}
  }]}]
  if {![llength $buffers] || [llength $outputs] != 1} {
    error "$input starts no feedthrough chain that ends at one output port (buffers: $buffers, ports: $outputs)"
  }
  dict set chains $input [list $slot [lindex $outputs 0]]
  puts "chain $input to [lindex $outputs 0]: [join $buffers {, }]"
}
if {[dict size $chains] != 3} {
  error "[dict size $chains] clock slot chains found, not 3"
}

set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PART_SPEF)

# A driver without extracted wires would be timed on its pin loads alone. Only outputs that drive
# no net, such as those of the spare gates, may go without.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]} {
  error "unexpected parasitic annotation report: [lindex $annotation 0]"
}
set bare {}
foreach line $annotation {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    lappend bare $pin
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers of nets have no parasitics in $::env(PART_SPEF), first [lindex $bare 0]"
}

# clock pins on core_clk
set registers {}
set spares {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if {[string match spare_* [get_full_name [$pin instance]]]} {
    lappend spares $pin
  } else {
    lappend registers $pin
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_* [[$inst getMaster] getName]]} {
    lappend srams [get_pins [$inst getName]/A_CLK]
  }
}
puts "core_clk: [llength $registers] registers, [llength $srams] SRAM clock pins, [llength $spares] spare flip-flops"
if {![llength $registers] || ![llength $srams] || ![llength $spares]} {
  error "core_clk lacks registers, SRAM clock pins or spare flip-flops"
}

# Arrivals are the mean of the early and the late one, so the derates of the constraints cancel.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

# mean, least and greatest arrival of a list of pins
proc spread {pins what} {
  set values {}
  set missing {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend values $value
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] $what have no core_clk arrival, first [lindex $missing 0]"
  }
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
       [tcl::mathfunc::max {*}$values]
}

# The path starts at 0 on the input port. The output carries the 20 fF port load of the
# constraints, the port budget of sign-off, rather than the next partition's pin.
proc chain_delay {input output edge} {
  set total 0.0
  foreach delay {min max} {
    set path [lindex [find_timing_paths -${edge}_from [get_ports $input] -to [get_ports $output] \
                        -path_delay $delay -unconstrained] 0]
    if {$path eq ""} {
      error "no $edge path from $input to $output"
    }
    set total [expr {$total + [get_property $path arrival]}]
  }
  expr {$total / 2}
}

set out [open $::env(REPORT_OUT) w]
proc figure {name value} {
  puts $::out [format "%s %s %.4f" $name $::corner $value]
  puts [format "%-40s %s %.4f" $name $::corner $value]
}

# Each case holds the slews that the top gives at the pins of one partition instance.
set cases $::env(CLOCK_SLEWS)
dict for {case slews} $cases {
  dict for {port slew} $slews {
    set_input_transition $slew [get_ports $port]
  }
  dict for {port slew} $slews {
    if {$port eq "core_clk"} {
      lassign [spread [concat $registers $srams] "registers and SRAM clock pins"] mean least greatest
      figure $case.insertion $mean
      figure $case.insertion_min $least
      figure $case.insertion_max $greatest
      figure $case.registers [lindex [spread $registers registers] 0]
      foreach pin $srams {
        figure $case.sram_[regsub {(\.u_sram)+$} [get_full_name [$pin instance]] {}] [arrival $pin]
      }
    } elseif {[dict exists $chains $port]} {
      lassign [dict get $chains $port] slot output
      foreach edge {rise fall} {
        figure $case.chain_slot${slot}_$edge [chain_delay $port $output $edge]
      }
    } else {
      error "case $case gives a slew at $port, which is neither core_clk nor the start of a slot chain"
    }
  }
}

# The spare flip-flops take their clock through a gate that only scan_en opens, so their
# arrivals are read with scan_en high.
set_case_analysis 1 [get_ports scan_en]
dict for {case slews} $cases {
  if {[dict exists $slews core_clk]} {
    set_input_transition [dict get $slews core_clk] [get_ports core_clk]
    lassign [spread $spares "spare flip-flops"] mean least greatest
    figure $case.spare $mean
    figure $case.spare_min $least
    figure $case.spare_max $greatest
  }
}
close $out
