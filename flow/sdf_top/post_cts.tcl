# Clock slot ladder, then timing repair behind the built tree
source $::env(TOP_FLOW_DIR)/clock_slots.tcl

# The south row has room for the block port buffers alone, so a repair cell on a block port net
# would land far off in the top region and load the port with a long wire. These nets keep their
# single buffer, and their hold rests on the clock balance.
set block [ord::get_db_block]
foreach inst [[$block findGroup south_row] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are
# read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# The flow leaves scan_en free, so that the shift paths get their hold repair with the rest.
unset_case_analysis [get_ports scan_en]

# In mode func the constraints hold scan_in low and give it no budget. The scan inputs are freed
# and given the hold budget of mode shift, or the path into each chain's first flop goes unrepaired.
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports {scan_in[8]}]

# Receiving buffers at u_part3's outputs
# The partition's views carry no fanout limit, and each lane bit from u_part3 feeds the twelve
# entries of its lane buffer. Every partition output that the top's logic takes gets one buffer
# beside its pin, which takes the whole load, so the pin drives a single gate and needs a single
# antenna diode. The buffers are kept, and the limit of 8 then holds every driver of the top.
set region_x [[$block getDieArea] xMax]
foreach row [$block getRows] {
  if {[string match TOP_ROW_* [$row getName]]} {
    set region_x [expr {min($region_x, [[$row getBBox] xMin])}]
  }
}
set receivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set loads [lmap load [$net getITerms] {
      expr {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK" ? $load : [continue]}
    }]
    if {[llength $loads] == 0} {
      continue
    }
    set y [ord::dbu_to_microns [[$iterm getBBox] yMin]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
                  -location [list [ord::dbu_to_microns $region_x] $y] \
                  -buffer_name partition_receiver -net_name partition_receiver_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr receivers
  }
}
utl::info FLW 914 "Placed $receivers receiving buffers at partition outputs."
set_max_fanout 8 [current_design]

source $::env(TOP_FLOW_DIR)/clock_trim.tcl

estimate_parasitics -placement
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
