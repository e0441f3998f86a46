# Slack of the paths through the ECO's spare cells at one corner, with sign-off's extraction
set platform $::env(PLATFORM_DIR)
set corner $::env(STAGE_CORNER)
set cells [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cells $corner].lib
read_liberty $::env(PART_VIEWS)/sdf_part_$corner.lib
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
set ::env(SIGNOFF_MODE) $::env(STAGE_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Spare cells in use: gates whose output is wired, flops whose D is off the set's tie cells, and
# clock gates whose GATE does not come from scan_en
# source of a net behind the buffers that repair put in: a port name or an instance pin
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  [$iterm getNet] getName
}
set used {}
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_[0-9]+_gate_[0-9]+$} $name]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
    if {[net_of $inst $output] ne ""} {
      lappend used $name
      lappend outputs $name/$output
    }
  } elseif {[regexp {^spare_[0-9]+_flop_[0-9]+$} $name]} {
    if {![string match spare_*_low_net_* [net_of $inst D]]} {
      lappend used $name
      lappend outputs $name/Q
    }
  } elseif {[regexp {^spare_[0-9]+_clock_gate$} $name]} {
    if {[source_of [[$inst findITerm GATE] getNet]] ne "scan_en"} {
      lappend used $name
    }
  }
}
if {![llength $used]} {
  error "no spare cell in use"
}

set out [open $::env(REPORT_OUT) w]
puts $out "corner $corner, mode $::env(STAGE_MODE), [llength $used] spare cells in use"

# ends at the flops' data and the clock gates' enables of the cells taken
foreach name $used {
  foreach pin {D GATE} {
    set end [get_pins -quiet $name/$pin]
    if {![llength $end]} {
      continue
    }
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $end -path_delay $delay] 0]
      puts $out [format "  %-26s %-4s %s %8.3f" $name $pin $delay [get_property $path slack]]
    }
  }
}
foreach delay {max min} {
  set paths [find_timing_paths -through [get_pins $outputs] \
               -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path through the spare cells in use"
  }
  puts $out [format "%s worst %.3f ns over %d endpoints" [expr {$delay eq "max" ? "setup" : "hold"}] \
               [get_property [lindex $paths 0] slack] [llength $paths]]
  foreach path [lrange $paths 0 9] {
    puts $out [format "  %8.3f  %-50s %s" [get_property $path slack] \
                 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
