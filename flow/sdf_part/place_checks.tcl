# Placed partition: checks, timing at the slow corner and the files for later stages
set platform $::env(PLATFORM_DIR)
set results $::env(PART_RESULTS)
set out $::env(PART_OUT)
file mkdir $out
set failures {}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# constraints: every object that the SDC names must exist
with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[WARNING (STA-\d+)\]} $line -> code]} {
    lappend failures "constraint: $line"
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints. The list of check_setup also holds ends that only a set_max_delay
# times and ports that carry a generated clock, so each end is looked up again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set unconstrained {}
foreach line [lrange [split [exec cat $out/unconstrained.rpt] "\n"] 1 end] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || $endpoint in $clock_ports} {
    continue
  }
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  with_output_to_variable paths {report_checks -to $object -format end}
  if {![regexp {\((MET|VIOLATED)\)} $paths]} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "unconstrained endpoints: [join $unconstrained {, }]"
}

# macros: placed, fixed in place, inside the core and clear of each other
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies: every supply pin on its net, and each net one connected grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
    lappend failures "grid $net: $message"
  }
}

# timing at the slow corner, with the OCV derates of the constraints
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $out/critical_path.rpt
set worst [open $out/worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 4 -sort_by_slack] {
  puts $worst [format "%-12s %-50s %-55s %8.3f" [$path path_group] [get_full_name [$path startpoint]] \
                 [get_full_name [$path endpoint]] [expr {[$path slack] * 1e9}]]
}
close $worst
report_design_area > $out/area.rpt
puts [exec cat $out/timing.rpt]
puts [exec cat $out/worst_paths.rpt]
puts [exec cat $out/area.rpt]

# layout for the next stages, and netlists for the equivalence check
write_db $out/sdf_part.odb
write_def $out/sdf_part.def
write_verilog $out/sdf_part.v
foreach bterm [$block getBTerms] {
  if {[string match {scan_fwd_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out/sdf_part_noscan.v

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "All placement checks passed."
