# Decap as in release 1.2, then the top's landing shapes as routing blockages, and the clock slot
# chains held on release 1.2's wires
source $::env(DECAP_TCL)
source $::env(PART_LANDING_TCL)
landing::block
source $::env(PART141_FLOW_DIR)/slot_wires.tcl
slot_wires::load $::env(PART_SLOT_WIRES)
slot_wires::hold [ord::get_db_block]
