# Slew and load of every net under one reading of the wires, and their ratio to a later reading

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 990 "estimate_gap: missing input $path"
  }
}

foreach name {GAP_ODB GAP_LIBS GAP_SDC GAP_PARASITICS GAP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 991 "estimate_gap: $name is not set"
  }
}
set parasitics $::env(GAP_PARASITICS)
set inputs [list $::env(GAP_ODB) $::env(GAP_SDC) {*}$::env(GAP_LIBS)]
if {$parasitics ni {placement global_routing extracted}} {
  lappend inputs $parasitics
}
if {[info exists ::env(GAP_REFERENCE)]} {
  lappend inputs $::env(GAP_REFERENCE)
}
foreach path $inputs {
  need_file $path
}
set out $::env(GAP_OUT)
file mkdir [file dirname $out]

# The database escapes brackets in names, the timer's reports don't.
proc pin_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# design and constraints
foreach lib $::env(GAP_LIBS) {
  read_liberty $lib
}
read_db $::env(GAP_ODB)
set block [ord::get_db_block]

set ::clock_tree_built [expr {[info exists ::env(GAP_CLOCK_TREE)] ? $::env(GAP_CLOCK_TREE) : 1}]
read_sdc $::env(GAP_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# wires
switch $parasitics {
  placement {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extracted {
    if {[info exists ::env(GAP_CUT_RESISTANCE)]} {
      dict for {layer ohms} $::env(GAP_CUT_RESISTANCE) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out.spef
    read_spef $out.spef
  }
  default {read_spef $parasitics}
}

# Fail on a SPEF of another design or a cut-off file. Only nets without wires, such as the pins
# that meet by abutment at the top, may stay without parasitics.
if {$parasitics ni {placement global_routing}} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    utl::error FLW 992 "estimate_gap: no annotation count for $parasitics"
  }
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      foreach iterm [$net getITerms] {
        dict set wired [pin_name $iterm] 1
      }
      foreach bterm [$net getBTerms] {
        dict set wired [string map {\\ ""} [$bterm getName]] 1
      }
    }
  }
  set missing {}
  foreach line [split $text "\n"] {
    if {[dict exists $wired [string trim $line]]} {
      dict set missing [string trim $line] 1
    }
  }
  utl::info FLW 993 "estimate_gap: $unannotated drivers without parasitics from $parasitics,\
    [dict size $missing] routed drivers without all of theirs."
  if {[dict size $missing] > 0} {
    utl::error FLW 994 "estimate_gap: $parasitics leaves [dict size $missing] routed drivers without parasitics"
  }
}

# Pin slews and loads against their limits, as the timer checks them
proc limit_table {check} {
  set rows {}
  with_output_to_variable text [list report_check_types $check -max_count 10000000 -digits 6 -no_line_splits]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value]} {
      dict set rows $pin [list $value $limit]
    }
  }
  return $rows
}
set slews [limit_table -max_slew]
set loads [limit_table -max_capacitance]
utl::info FLW 995 "estimate_gap: [dict size $slews] pins with a slew limit, [dict size $loads] with a load limit."

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [string map {\\ ""} [$bterm getName]]
    }
  }
  return -
}

# The timer gives INF on a pin that no path passes.
proc pin_time {pin property} {
  set value [get_property [sta::find_pin $pin] $property]
  expr {[string is double -strict $value] && abs($value) < 1e29 ? $value : 1e30}
}

# One row per signal or clock net. Nets held constant by case analysis or ties show only the
# wire's own ramp behind a driver of zero slew, so they are kept apart as constant. The signature
# holds every pin with its cell, so that a net that was buffered, resized or reconnected between
# two stages is left out of the ratios.
set table [open $out.nets w]
puts $table [join {net kind signature slew_pin slew slew_limit load_pin load load_limit} "\t"]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [pin_name $iterm] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [string map {\\ ""} [$bterm getName]] port]
  }
  if {[llength $pins] < 2} {
    continue
  }
  set kind signal
  set driver [net_driver $net]
  if {[dict exists $slews $driver] && [lindex [dict get $slews $driver] 0] < 1e-6} {
    set kind constant
  }
  set slew_pin -
  set slew_use -1.0
  set load_pin -
  foreach entry $pins {
    set pin [lindex $entry 0]
    if {$kind eq "signal" && $::clock_tree_built && [sta::is_clock [sta::find_pin $pin]]} {
      set kind clock
    }
    if {[dict exists $slews $pin]} {
      lassign [dict get $slews $pin] value limit
      if {$limit > 0 && $value / $limit > $slew_use} {
        set slew_use [expr {$value / $limit}]
        set slew_pin $pin
      }
    }
    if {[dict exists $loads $pin]} {
      set load_pin $pin
    }
  }
  if {$slew_pin eq "-" && $load_pin eq "-"} {
    continue
  }
  set signature [lsort $pins]
  lassign [expr {$slew_pin eq "-" ? {- -} : [dict get $slews $slew_pin]}] slew slew_limit
  lassign [expr {$load_pin eq "-" ? {- -} : [dict get $loads $load_pin]}] load load_limit
  puts $table [join [list [$net getName] $kind $signature $slew_pin $slew $slew_limit $load_pin $load $load_limit] "\t"]
  incr nets
}
close $table
utl::info FLW 996 "estimate_gap: wrote $nets nets to $out.nets."

# Ratios to the reference reading
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  lindex $sorted $index
}

proc read_nets {path} {
  set rows {}
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $rows
}

if {[info exists ::env(GAP_REFERENCE)]} {
  set this [read_nets $out.nets]
  set reference [read_nets $::env(GAP_REFERENCE)]
  set groups {}
  set near_nets {}
  set common 0
  set changed 0
  dict for {name row} $this {
    if {![dict exists $reference $name]} {
      continue
    }
    lassign $row kind signature slew_pin slew slew_limit load_pin load load_limit
    lassign [dict get $reference $name] - reference_signature - reference_slew reference_slew_limit - reference_load
    if {$signature ne $reference_signature} {
      incr changed
      continue
    }
    incr common
    # Ratios of the worst pin's share of its limit, so that a net whose worst pin moves is still
    # read at the pin that limits it.
    if {$kind ne "constant" && $slew ne "-" && $slew > 0 && $reference_slew ne "-"} {
      set use [expr {$slew / $slew_limit}]
      set reference_use [expr {$reference_slew / $reference_slew_limit}]
      set ratio [expr {$reference_use / $use}]
      dict lappend groups "$kind slew all" $ratio
      if {max($use, $reference_use) >= 0.5} {
        dict lappend groups "$kind slew near50" $ratio
      }
      if {max($use, $reference_use) >= 0.7} {
        dict lappend groups "$kind slew near30" $ratio
        lappend near_nets [list $ratio slew $name $slew_pin [format "%.3f to %.3f of the limit" $use $reference_use]]
      }
    }
    if {$load ne "-" && $load > 0 && $reference_load ne "-"} {
      set ratio [expr {$reference_load / $load}]
      dict lappend groups "$kind load all" $ratio
      if {max($load, $reference_load) >= 0.5 * $load_limit} {
        dict lappend groups "$kind load near50" $ratio
      }
      if {max($load, $reference_load) >= 0.7 * $load_limit} {
        dict lappend groups "$kind load near30" $ratio
        lappend near_nets [list $ratio load $name $load_pin \
                             [format "%.3f to %.3f of the limit" [expr {$load / $load_limit}] [expr {$reference_load / $load_limit}]]]
      }
    }
  }
  if {$common == 0} {
    utl::error FLW 997 "estimate_gap: no net in common with $::env(GAP_REFERENCE)"
  }
  set report [open $out.ratios w]
  puts $report "reading $parasitics on $::env(GAP_ODB), reference $::env(GAP_REFERENCE)"
  puts $report "nets compared $common, left out as changed $changed"
  puts $report [format "%-20s %7s %7s %7s %7s %7s %7s %9s" group nets median p95 p99 p99.9 max margin_pct]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set p99 [percentile $values 0.99]
    set p999 [percentile $values 0.999]
    # margin from the 99.9th percentile
    set margin [expr {max(0.0, 100.0 * (1.0 - 1.0 / $p999))}]
    set line [format "%-20s %7d %7.3f %7.3f %7.3f %7.3f %7.3f %9.1f" $group [llength $values] \
                [percentile $values 0.5] [percentile $values 0.95] $p99 $p999 \
                [tcl::mathfunc::max {*}$values] $margin]
    puts $report $line
    puts $line
  }
  puts $report "\nnets near a limit, largest ratio first"
  foreach entry [lrange [lsort -real -decreasing -index 0 $near_nets] 0 11] {
    lassign $entry ratio check name pin text
    puts $report [format "%7.3f %-5s %-24s %-48s %s" $ratio $check $name $pin $text]
  }
  close $report
}

# Repair buffers that the nets would do without at this reading. The removed buffer's driver
# takes both nets. Its slew is scaled with the load, which overstates it, and the wire
# degradation beyond the buffer is added on top. Setup must absorb half the slew increase, and
# hold must absorb the buffer delay that is lost.
if {[info exists ::env(GAP_BUFFERS)]} {
  set fanouts [limit_table -max_fanout]
  set counts {}
  set report [open $out.buffers w]
  puts $report [join {buffer cell driver load limit slew limit setup_slack hold_slack verdict} "\t"]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $::env(GAP_BUFFERS) $name -> kind]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {_buf_} $master]} {
      dict incr counts "$kind inverter"
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set in_net [$input getNet]
    set out_net [$output getNet]
    set driver [net_driver $in_net]
    if {![dict exists $loads $driver] || ![dict exists $slews $driver] || ![dict exists $loads $name/X]} {
      dict incr counts "$kind unknown"
      continue
    }
    lassign [dict get $loads $driver] in_load load_limit
    set out_load [lindex [dict get $loads $name/X] 0]
    set pin_cap [get_property [[sta::find_pin $name/A] liberty_port] capacitance]
    set load [expr {$in_load - $pin_cap + $out_load}]

    set driver_slew [lindex [dict get $slews $driver] 0]
    set new_slew [expr {$driver_slew * $load / $in_load}]
    set worst 0.0
    set slew_limit [lindex [dict get $slews $driver] 1]
    foreach net [list $in_net $out_net] start [list $driver_slew [lindex [dict get $slews $name/X] 0]] {
      foreach iterm [$net getITerms] {
        set pin [pin_name $iterm]
        if {$pin eq "$name/A" || ![$iterm isInputSignal] || ![dict exists $slews $pin]} {
          continue
        }
        lassign [dict get $slews $pin] value limit
        set worst [expr {max($worst, $new_slew + max(0.0, $value - $start))}]
        set slew_limit [expr {min($slew_limit, $limit)}]
      }
    }

    set setup [pin_time $driver slack_max]
    set hold 1e30
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        set hold [expr {min($hold, [pin_time [pin_name $iterm] slack_min])}]
      }
    }
    set buffer_delay [expr {[pin_time $name/X arrival_min_rise] - [pin_time $name/A arrival_min_rise]}]
    set fanout_ok 1
    if {[dict exists $fanouts $driver] && [dict exists $fanouts $name/X]} {
      lassign [dict get $fanouts $driver] in_fanout fanout_limit
      set fanout_ok [expr {$in_fanout - 1 + [lindex [dict get $fanouts $name/X] 0] <= $fanout_limit}]
    }
    set verdict needed
    if {$fanout_ok && $load <= $load_limit && $worst <= $slew_limit && $setup >= 0.5 * ($new_slew - $driver_slew) \
          && $hold >= $buffer_delay} {
      set verdict spare
    }
    dict incr counts "$kind $verdict"
    puts $report [join [list $name $master $driver [format %.5f $load] $load_limit [format %.4f $worst] \
                          $slew_limit [format %.3f $setup] [format %.3f $hold] $verdict] "\t"]
  }
  close $report
  dict for {key count} $counts {
    utl::report "buffers $key $count"
  }
}
