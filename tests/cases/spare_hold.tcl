# A placed database with one spare gate released from dont_touch
read_db $::env(STAGE_ODB)
[[ord::get_db_block] findInst spare_0_gate_0] setDoNotTouch 0
write_db $::env(OUT_ODB)
