# Wires of release 1.2's clock slot chains, for the release 1.4.1 router to hold
source [file join [file dirname [info script]] slot_wires.tcl]
read_db $::env(STAGE_ODB)
slot_wires::dump [ord::get_db_block] $::env(WIRES_OUT)
