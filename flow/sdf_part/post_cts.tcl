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

# Output port buffers at least sg13g2_buf_4, kept from repair. The neighbour's input pin brings its
# own wire to its input buffer, about 0.19 pF, and a buf_1 may drive only 0.3 pF, which the ring
# return outputs broke at the top by 26 to 29 fF.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [$driver isDoNotTouch]} {
      continue
    }
    if {[regexp {^sg13g2_buf_[12]$} [[$driver getMaster] getName]]} {
      $driver swapMaster $port_buffer
    }
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      $driver setDoNotTouch 1
    }
  }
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
