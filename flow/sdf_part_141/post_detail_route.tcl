# Electrical repair of release 1.2, then the landing blockages leave and the slot chains take their
# release 1.2 wiring back
source $::env(PART_BASE_FLOW)/post_detail_route.tcl
landing::unblock
slot_wires::restore [ord::get_db_block]
