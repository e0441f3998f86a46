# Diodes and routing capacity of release 1.2, the slot chains' port diodes where release 1.2 has
# them, and a slew bound for the repairs from here on
source $::env(PART_BASE_FLOW)/pre_global_route.tcl
source $::env(PART141_FLOW_DIR)/base_places.tcl
base_places port_diode_core_clk_slot_*
detailed_placement

# Liberty allows 2.5 ns at the slow corner. A few long nets near that limit timed 0.6 ns worse at
# sign-off's maximum RC than the flow saw them, so the repairs keep data slews under this bound.
# It is a flow setting only, and sign-off judges the Liberty limits.
set_max_transition $::env(PART_FLOW_MAX_SLEW) [current_design]
