# Workload power of one level at one corner

source [file join [file dirname [info script]] .. flow sdf_part corner_libs.tcl]

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "missing input $name[expr {[info exists ::env($name)] ? " ($::env($name))" : ""}]"
  }
  return $::env($name)
}

# Copy of a macro's Liberty file with its clock-to-output arcs made combinational
proc combinational_copy {lib folder} {
  set file [open $lib]
  set text [read $file]
  close $file
  regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text
  set copy [file join $folder [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc add_power {sum power} {
  lmap a $sum b $power {expr {$a + $b}}
}

set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(POWER_OUT)
if {$level ni {sdf_part sdf_top}} {
  error "unknown level $level"
}
if {$corner ni {slow typ fast}} {
  error "unknown corner $corner"
}
set top [expr {$level eq "sdf_top"}]

# inputs
set def [input_file POWER_DEF]
set spef [input_file POWER_SPEF]
set ports_sdc [input_file POWER_PORTS_SDC]
set activity [input_file POWER_ACTIVITY]
set libs [corner_libs $platform $corner]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
               $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
if {$top} {
  if {![info exists ::env(POWER_PART_VIEWS)]} {
    error "missing input POWER_PART_VIEWS"
  }
  lappend libs $::env(POWER_PART_VIEWS)/sdf_part_$corner.lib
  lappend lefs $::env(POWER_PART_VIEWS)/sdf_part.lef
}
foreach file [concat $libs $lefs] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# Activity is not propagated through a macro's edge arcs, so every pin behind an SRAM read port or a
# partition output would be left unannotated. The macros are read from copies with those arcs
# made combinational, and their power tables are kept as they are.
set lib_folder [file rootname $out]_libs
file mkdir $lib_folder
read_liberty [lindex $libs 0]
foreach lib [lrange $libs 1 end] {
  read_liberty [combinational_copy $lib $lib_folder]
}
foreach lef $lefs {
  read_lef $lef
}

# The layout is read as DEF, because OpenROAD can't read the router's database.
read_def $def

# parasitics
read_spef $spef

# Tie cells and open outputs (such as the first partition's forwarded ports and the spare gates) may
# have no net in the extraction. Every other driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set open_outputs 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line] || [regexp {/L_(HI|LO)$} $line]} {
    continue
  }
  # A pin on no net reads as the net NULL here.
  set pin [get_pins -quiet $line]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 1 && ([llength $net] == 0 || $net eq "NULL")} {
    incr open_outputs
  } elseif {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == 1
      && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr open_outputs
  } else {
    lappend missing $line
  }
}
puts "parasitics: [llength $missing] drivers without, beside tie cells and $open_outputs open outputs"
if {[llength $missing]} {
  puts [join [lrange $missing 0 9] "\n"]
  error "drivers without parasitics in $spef: [llength $missing]"
}

# Port loads are in pF, so the units are set before the port file is read.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc

# The annotation file fills an array in ::so before it sets the pins, so the namespace must exist.
namespace eval ::so {}
source $activity

# power and activity by instance
set scene [sta::cmd_scene]
set total {0 0 0 0}
set partition_total {0 0 0 0}
set partitions 0
set pins 0
set unannotated {}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  set total [add_power $total $power]
  if {[get_property $inst ref_name] eq "sdf_part"} {
    incr partitions
    set partition_total [add_power $partition_total $power]
  }
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
puts "activity: $pins pins, [llength $unannotated] without annotated activity"
if {[llength $unannotated]} {
  puts [join [lrange $unannotated 0 9] "\n"]
  error "pins without annotated activity in $activity: [llength $unannotated]"
}

# results
report_power
set mw [lmap value $total {format %.6f [expr {$value * 1e3}]}]
if {$top} {
  puts [format "note: the timing views of the %d partition instances carry no power (%.6f mW here),\
                so the design is sdf_top plus %d times sdf_part at the %s corner." \
          $partitions [expr {[lindex $partition_total 3] * 1e3}] $partitions $corner]
}
set summary [open $out w]
puts $summary [join {level corner internal_mw switching_mw leakage_mw total_mw pins partitions} \t]
puts $summary [join [list $level $corner {*}$mw $pins $partitions] \t]
close $summary
puts "power $level $corner: internal [lindex $mw 0] mW, switching [lindex $mw 1] mW,\
      leakage [lindex $mw 2] mW, total [lindex $mw 3] mW"
