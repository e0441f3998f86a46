# Netlist of one level from its final DEF, for flat timing

# The flow's final netlist leaves out the antenna diodes, whose pins the extracted parasitics still
# hold. So we write the netlist again from the DEF and leave out only the cells without signal pins,
# which are the fill and decap cells.
set platform $::env(PLATFORM_DIR)
set def $::env(FLAT_DEF)
if {![file isfile $def]} {
  error "flat_netlist: no DEF at $def"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
set extra_lefs [expr {[info exists ::env(FLAT_LEFS)] ? $::env(FLAT_LEFS) : ""}]
foreach lef $extra_lefs {
  if {![file isfile $lef]} {
    error "flat_netlist: no LEF at $lef"
  }
  read_lef $lef
}
read_def $def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLAT_NETLIST)
