# Timing view of the routed partition at one corner, and with the slow corner its abstract
source [file join [file dirname [info script]] .. sdf_part corner_libs.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

foreach lib [corner_libs $platform $corner] {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# Views are written without the port driving cells, which the top would count a second time.
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

write_timing_model -library_name sdf_part_$corner $out/sdf_part_$corner.lib

# The abstract keeps the shapes of the partition rather than blocking whole layers, so TopMetal1 stays
# open between the supply straps for the top's signals. They grow only a little: the frozen top's
# wires land between release 1.2's shapes, and with the default growth the release 1.4.1 shapes near
# the edge merged over ten of them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 1 $out/sdf_part.lef
}
