# Timing repair behind the built tree

# clock feedthrough chains back onto their ports
set block [ord::get_db_block]
foreach {port inst pin} $::clock_chain_inputs {
  [$inst findITerm $pin] connect [[$block findBTerm $port] getNet]
  $inst setDoNotTouch 1
}

# SRAM clocks one level up the tree. The tree gives each SRAM a leaf buffer of its own, which
# put one flood map's clock 16 ps after its read registers. The read takes 6.42 ns of the cycle,
# so the macro's clock must not arrive later than the registers that capture its data.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  set leaf_net [$clock_pin getNet]
  set leaf_buffer ""
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$leaf_buffer eq "" || $loads != 1} {
    continue
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent_net
  odb::dbInst_destroy $leaf_buffer
  odb::dbNet_destroy $leaf_net
  puts "[$inst getName]: clock moved to [$parent_net getName]"
}

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are
# read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)

# The flow leaves scan_en free, so that the shift paths get their hold repair with the rest.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
