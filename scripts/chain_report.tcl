# Spare set runs of the scan chains in mode shift at one corner: clock arrivals and slacks at each set's entry and exit
source [file join [file dirname [info script]] .. flow sdf_part corner_libs.tcl]

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL: missing input $name[expr {[info exists ::env($name)] ? " ($::env($name))" : ""}]"
    exit 1
  }
  return $::env($name)
}

set platform $::env(PLATFORM_DIR)
set corner $::env(CHAIN_CORNER)
set layout [input_file CHAIN_DB]
set spef [input_file CHAIN_SPEF]
set sdc [input_file PART_SDC_FILE]
set table_file $::env(CHAIN_TABLE)
file mkdir [file dirname $table_file]

foreach lib [corner_libs $platform $corner] {
  if {![file isfile $lib]} {
    puts "FAIL: missing Liberty file $lib"
    exit 1
  }
  read_liberty $lib
}

# A planted case comes as a DEF, since its edits are made on the text.
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# mode shift of the partition's constraints, on the extracted tree
read_spef $spef
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# drivers that the extraction missed, judged below for the cells that the table times
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match Found* $line]} {
    dict set unannotated [file dirname $line] $line
  }
}

# chains from scan_fwd_out back to scan_in, through buffers, inverter pairs and hold cells on the scan wires
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc scan_source {net} {
  for {set hops 0} {$hops < 200} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
proc data_pin {inst} {
  expr {[string match sg13g2_dllrq* [[$inst getMaster] getName]] ? "D" : "SCD"}
}
proc clock_pin {inst} {
  expr {[string match sg13g2_dllrq* [[$inst getMaster] getName]] ? "GATE_N" : "CLK"}
}
proc kind_of {inst} {
  expr {[string match sg13g2_dllrq* [[$inst getMaster] getName]] ? "latch" : "flop"}
}
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  set out [$block findBTerm "scan_fwd_out\[$chain\]"]
  set inst [scan_source [$out getNet]]
  set elements {}
  while {$inst ne "NULL" && [regexp {^sg13g2_(sdf|dllrq)} [[$inst getMaster] getName]]} {
    set name [$inst getName]
    if {[info exists chain_of($name)]} {
      break
    }
    set chain_of($name) $chain
    set elements [linsert $elements 0 $name]
    set inst [scan_source [[$inst findITerm [data_pin $inst]] getNet]]
  }
  dict set chains $chain $elements
}

# timing figures in ns, or the word that tells why there is none
proc figure {pin property} {
  if {$pin eq ""} {
    return -
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return untimed
  }
  format %.3f $value
}
proc pin_of {name pin} {
  if {$name eq "" || $name eq "-"} {
    return ""
  }
  set found [sta::find_pin $name/$pin]
  expr {$found eq "NULL" ? "" : $found}
}

set columns {set chain predecessor kind first successor launch_pred clk_first clk_lockup
             hold_first setup_first hold_lockup setup_lockup hold_next setup_next}
set rows {}
set failures {}
set indices [lsort -integer [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_clock_gate$} [$inst getName] -> index] ? $index : [continue]}
}]]
if {![llength $indices]} {
  lappend failures "no spare set in $layout"
}
foreach index $indices {
  set run [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match spare_${index}_flop_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set on_chains [lsort -unique [lmap name $run {expr {[info exists chain_of($name)] ? $chain_of($name) : "none"}}]]
  set chain -
  set predecessor -
  set first -
  set lockup -
  set successor -
  if {[llength $on_chains] == 1 && $on_chains ne "none"} {
    set chain $on_chains
    set elements [dict get $chains $chain]
    set positions [lsort -integer [lmap name $run {lsearch -exact $elements $name}]]
    set start [lindex $positions 0]
    set end [lindex $positions end]
    set first [lindex $elements $start]
    if {$end - $start + 1 != [llength $run]} {
      lappend failures "spare set $index is not one run on chain $chain"
    }
    if {$start > 0} {
      set predecessor [lindex $elements [expr {$start - 1}]]
    }
    set exit [lindex $elements [expr {$end + 1}]]
    if {$exit eq "scan_lockup_$index"} {
      set lockup $exit
      set exit [lindex $elements [expr {$end + 2}]]
    }
    if {$exit ne ""} {
      set successor $exit
    }
  } else {
    lappend failures "spare set $index is not on one chain ([join $on_chains {, }])"
  }

  # launching edge of the predecessor, and the data pin after the lockup
  # A lockup latch launches when GATE_N falls and opens it, half a shift period after the rise. Late
  # arrivals are compared for both kinds, since raw arrivals carry no common path pessimism removal
  # and hold_first is the derated check.
  set kind -
  set predecessor_clock ""
  set launch_edge arrival_max_rise
  if {$predecessor ne "-"} {
    set kind [kind_of [$block findInst $predecessor]]
    set predecessor_clock [pin_of $predecessor [clock_pin [$block findInst $predecessor]]]
    if {$kind eq "latch"} {
      set launch_edge arrival_max_fall
    }
  }
  set successor_data ""
  if {$successor ne "-" && $lockup ne "-"} {
    set successor_data [pin_of $successor [data_pin [$block findInst $successor]]]
  }
  set launch_predecessor [figure $predecessor_clock $launch_edge]
  set clk_first [figure [pin_of $first CLK] arrival_max_rise]
  set slacks [list [figure [pin_of $first SCD] slack_min] [figure [pin_of $first SCD] slack_max] \
                   [figure [pin_of $lockup D] slack_min] [figure [pin_of $lockup D] slack_max] \
                   [figure $successor_data slack_min] [figure $successor_data slack_max]]
  lappend rows [list $index $chain $predecessor $kind $first $successor $launch_predecessor $clk_first \
                  [figure [pin_of $lockup GATE_N] arrival_max_rise] {*}$slacks]

  # verdict
  foreach name [concat $predecessor $run $lockup clkbuf_spare_$index spare_${index}_clock_gate] {
    if {[dict exists $unannotated $name]} {
      lappend failures "spare set $index: no parasitics at [dict get $unannotated $name]"
    }
  }
  if {$chain eq "-"} {
    continue
  }
  if {$lockup eq "-"} {
    lappend failures "spare set $index has no lockup latch at the exit of its run on chain $chain"
  }
  if {$predecessor eq "-" || $successor eq "-"} {
    lappend failures "spare set $index sits at an end of chain $chain"
  }
  if {![string is double -strict $launch_predecessor] || ![string is double -strict $clk_first]} {
    lappend failures "spare set $index has no clock arrival at its first flop or at its predecessor"
  } elseif {$clk_first > $launch_predecessor && $kind eq "latch"} {
    lappend failures "spare set $index clock $clk_first ns is later than the GATE_N fall of its predecessor latch $predecessor at $launch_predecessor ns"
  } elseif {$clk_first > $launch_predecessor} {
    lappend failures "spare set $index clock $clk_first ns is later than its predecessor's $launch_predecessor ns"
  }
  foreach column [lrange $columns 9 end] value $slacks {
    if {$value eq "-" && ($lockup eq "-" || $successor eq "-") && $column ni {hold_first setup_first}} {
      continue
    }
    if {![string is double -strict $value]} {
      lappend failures "spare set $index $column is $value"
    } elseif {$value < 0} {
      lappend failures "spare set $index $column slack $value ns is negative"
    }
  }
}

set table [open $table_file w]
puts $table "# corner $corner, mode shift, times in ns, [file tail $layout] with [file tail $spef]"
set row_format "%-4s %-5s %-52s %-5s %-16s %-52s %12s %12s %12s %12s %12s %12s %12s %12s %12s"
puts $table [format $row_format {*}$columns]
foreach row $rows {
  puts $table [format $row_format {*}$row]
}
close $table
puts [exec cat $table_file]

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "chain_report $corner: [llength $failures] failures"
  exit 1
}
puts "chain_report $corner: every spare set met"
