# Routed netlist without the scan outputs and the physical-only cells, for the equivalence check
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_fwd_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
