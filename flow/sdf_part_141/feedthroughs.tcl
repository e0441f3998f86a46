# Feedthrough chains as in release 1.2, then every chain buffer fixed where release 1.2 placed it,
# so that the clock slot chains keep their delays under the frozen top
source $::env(PART_BASE_FLOW)/feedthroughs.tcl

source $::env(PART141_FLOW_DIR)/base_places.tcl
base_places feedthrough_buffer_*
