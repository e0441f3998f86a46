# Pictures of the placed top: the whole die and its east end
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PART_VIEWS)/sdf_part.lef
read_def $::env(TOP_OUT)/sdf_top.def

set options {}
foreach option {{Nets/Signal false} {Layers/Metal1 false} {{Misc/Scale bar} true}} {
  lappend options -display_option $option
}
save_image -resolution 4.0 {*}$options $::env(TOP_OUT)/sdf_top.png

set die [[ord::get_db_block] getDieArea]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
lappend options -display_option {Layers/TopMetal2 false}
save_image -resolution 0.8 -area [list [expr {$x1 - 1000}] 0 $x1 $y1] \
  {*}$options $::env(TOP_OUT)/sdf_top_east.png
