# Supply nets, standard cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps, which are the partition's supply pins.
# Metal5 carries straps only over the SRAMs, so band B keeps its Metal5 tracks for the lanes.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PART_SUPPLY_STRAP_WIDTH) -spacing $::env(PART_SUPPLY_STRAP_SPACING) \
  -pitch $::env(PART_SUPPLY_STRAP_PITCH) -offset $::env(PART_SUPPLY_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: the Metal5 straps cross each macro's Metal4 supply pins
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo $::env(PART_MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PART_SRAM_STRAP_WIDTH) -spacing $::env(PART_SRAM_STRAP_SPACING) \
  -pitch $::env(PART_SRAM_STRAP_PITCH) -offset $::env(PART_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
