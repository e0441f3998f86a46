# Timing repair behind the built tree

# clock feedthrough chains back onto their ports
set block [ord::get_db_block]
foreach {port inst pin} $::clock_chain_inputs {
  [$inst findITerm $pin] connect [[$block findBTerm $port] getNet]
  $inst setDoNotTouch 1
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
