# Rows: the south row under the partitions, the west strip and the top region

source $::env(TOP_FLOW_DIR)/outline.tcl
set outline [top_outline $::env(PART_LEF) $::env(TOP_REGION_WIDTH)]

# Rows that reach up to the partitions are cut back to the strip and the top region, so the
# channels carry wires and nothing else. The row below the partitions keeps the full width.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set strip_sites [expr {[ord::microns_to_dbu [dict get $outline strip]] / $site_width}]
set region_x [ord::microns_to_dbu [dict get $outline region_x]]
set region_sites [expr {([ord::microns_to_dbu [dict get $outline die_x]] - $region_x) / $site_width}]
set part_y [ord::microns_to_dbu [dict get $outline part_y]]

set cut {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $part_y} {
    lappend cut [lindex [$row getOrigin] 1] [$row getOrient]
    odb::dbRow_destroy $row
  }
}

set index 0
foreach {y orient} $cut {
  odb::dbRow_create $block STRIP_ROW_$index $site 0 $y $orient HORIZONTAL $strip_sites $site_width
  odb::dbRow_create $block TOP_ROW_$index $site $region_x $y $orient HORIZONTAL $region_sites $site_width
  incr index
}
puts "[expr {[llength [$block getRows]] - 2 * $index}] south rows, $index rows of $strip_sites sites in the strip\
  and $region_sites sites in the top region"
