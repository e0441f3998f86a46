# Constraints of one mode on a routed level, written out for the hand-off
source [file join [file dirname [info script]] sdf_part corner_libs.tcl]
foreach lib [corner_libs $::env(PLATFORM_DIR) slow] {
  read_liberty $lib
}
if {[info exists ::env(PART_VIEWS)]} {
  read_liberty $::env(PART_VIEWS)/sdf_part_slow.lib
}
read_db $::env(STAGE_ODB)

# The port budgets count from the registers' mean clock arrival, which the constraints find on
# the built tree, so the parasitics come first.
set ::clock_tree_built 1
read_spef $::env(STAGE_SPEF)
read_sdc $::env(MODE_SDC_FILE)
write_sdc -no_timestamp -digits 4 $::env(MODE_SDC_OUT)
