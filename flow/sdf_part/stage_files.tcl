# Database and DEF of a finished stage, for later stages and for tools that read only DEF
read_db $::env(STAGE_ODB)
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
