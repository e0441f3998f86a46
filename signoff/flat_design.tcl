# Flat design of one corner and one mode, with the parasitics of each level

source [file join [file dirname [info script]] .. flow sdf_part corner_libs.tcl]

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "missing input $name[expr {[info exists ::env($name)] ? " ($::env($name))" : ""}]"
  }
  return $::env($name)
}

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
set flat [expr {[info exists ::env(FLAT_TOP_NETLIST)] && $::env(FLAT_TOP_NETLIST) ne ""}]
set partitions [expr {$flat ? {u_part0 u_part1 u_part2 u_part3} : {}}]
file mkdir [file dirname $out]

# libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
foreach lib [corner_libs $platform $corner] {
  if {![file isfile $lib]} {
    error "missing Liberty file $lib"
  }
  read_liberty $lib
}

# netlists and parasitics
read_verilog [input_file FLAT_PART_NETLIST]
set part_spef [input_file FLAT_PART_SPEF]
if {$flat} {
  read_verilog [input_file FLAT_TOP_NETLIST]
  link_design -hier sdf_top
  foreach part $partitions {
    read_spef -path $part $part_spef
  }
  read_spef [input_file FLAT_TOP_SPEF]
} else {
  link_design sdf_part
  read_spef $part_spef
}

# Every driver must have parasitics, except tie cells, whose constant nets the extraction may skip,
# and outputs on no net, such as those of the spare gates.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set open_outputs 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line] || [regexp {/L_(HI|LO)$} $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 1 && [llength [get_nets -quiet -of_objects $pin]] == 0} {
    incr open_outputs
    continue
  }
  lappend missing $line
}
puts "parasitics: [llength $missing] drivers without, beside tie cells, and $open_outputs outputs on no net"
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] "\n"]
  error "[llength $missing] drivers lack parasitics"
}

# constraints
# The top's constraints hold the partitions' straps and, in shift, their reset pins by case analysis.
# Flat, these are hierarchical pins, and the values agree with what the netlists drive. The port
# budgets count from the mean clock arrival at the registers once the trees are marked as built.
# Top ports count from the top's own registers: the arrival procedure's sinks, less the partitions'.
proc top_port_arrival {clock} {
  set own {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      if {![string match u_part* [get_full_name $pin]]} {
        dict set own $corner $pin $time
      }
    }
  }
  if {![dict size $own]} {
    error "no register of the top's own on $clock"
  }
  set gaps {}
  dict for {corner pins} $own {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  set ranked [lmap {pin gap} $gaps { list [tcl::mathfunc::max {*}$gap] [get_full_name $pin] $pin }]
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  puts "top ports on $clock count from [get_full_name $reference]"
  list -clock $clock -reference_pin $reference
}

set ::clock_tree_built 1
read_sdc [input_file FLAT_SDC]
set_propagated_clock [all_clocks]
