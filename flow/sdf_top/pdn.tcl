# Power grid of sdf_top

source $::env(TOP_FLOW_DIR)/outline.tcl
set outline [top_outline $::env(PART_LEF) $::env(TOP_REGION_WIDTH)]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 pairs, counted from the core's lower edge (top_straps). The straps are 12 um wide, so VDD
# and VSS keep 7.5 um apart, above the 5 um that the kit asks between wide parallel TopMetal2 lines
# (TM2.bR).
set strap_width $::env(TOP_STRAP_WIDTH)
set strap_spacing $::env(TOP_STRAP_SPACING)
set strap_pitch $::env(TOP_STRAP_PITCH)
set straps [top_straps $outline $strap_width $strap_spacing $strap_pitch]
set margin [dict get $straps margin]

# The core grid would also lay TopMetal1 straps over the partitions, onto their own supply pins.
# A TopMetal1 blockage over each partition keeps them out while the grid is built, and the hook
# after the grid takes them away again. The blockage starts at 45.74 um, 1.78 um below the upper edge
# of the lowest TopMetal2 pair, so short TopMetal1 straps drop from that pair to the south row between
# the partitions' own straps.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set blockage_y [ord::microns_to_dbu [expr {$margin + 2.0 * $strap_width + $strap_spacing + 2.0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdf_part"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] $blockage_y [$box xMax] [$box yMax]
  }
}

# Top grid: Metal1 rails, TopMetal1 straps down to them and TopMetal2 straps across the die.
# The TopMetal1 pitch divides the partition column, so one VDD and VSS pair falls in the west strip
# and in every channel.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 6.0 -offset 6.0 \
  -pitch [expr {[dict get $outline column] / 21}] -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [format %.2f [dict get $straps offset]] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins take vias from every TopMetal2 strap that crosses them
define_pdn_grid -name partitions -macro -cells sdf_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
