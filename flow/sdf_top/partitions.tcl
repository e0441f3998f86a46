# Partition placement, west to east

source $::env(TOP_FLOW_DIR)/outline.tcl
set outline [top_outline $::env(PART_LEF) $::env(TOP_REGION_WIDTH)]

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdf_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 901 "expected four sdf_part instances, found [llength $partitions]"
}

# Unmirrored and fixed, so that every abutment wire runs straight across its channel. The
# partitions reach the north die edge, a little above the last whole row of the core, which
# place_macro refuses, so they are placed in the database directly.
set y [ord::microns_to_dbu [dict get $outline part_y]]
foreach name $partitions x [dict get $outline part_x] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] $y
  $inst setPlacementStatus FIRM
}

foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  puts [format "%s at %.2f %.2f .. %.2f %.2f %s" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
    [[$block findInst $name] getOrient]]
}
