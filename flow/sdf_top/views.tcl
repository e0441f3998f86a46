# Hand-off view of the routed top at one corner, and with the slow corner its abstract
source [file join [file dirname [info script]] .. sdf_part corner_libs.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

foreach lib [corner_libs $platform $corner] {
  read_liberty $lib
}
read_liberty $::env(PART_VIEWS)/sdf_part_$corner.lib
read_db $::env(STAGE_ODB)

set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

write_timing_model -library_name sdf_top_$corner $out/sdf_top_$corner.lib

# The chip sees the top as one hard macro. Its abstract blocks the whole outline on every layer
# that the layout uses, so a chip router never takes a track over it that our timing and DRC
# never saw. The pins stay as they are, on the edges.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/sdf_top.lef
}
