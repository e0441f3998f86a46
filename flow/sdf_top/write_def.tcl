# DEF of the placed top, for the sign-off command and the pictures
read_db $::env(TOP_OUT)/sdf_top.odb
write_def $::env(TOP_OUT)/sdf_top.def
