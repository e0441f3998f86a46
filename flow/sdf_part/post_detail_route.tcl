# Electrical repair on the extracted routes
# Before routing, the estimates miss the slew of some long nets into SRAM pins and the load of
# port buffers that ended far from their port. One round of repair_design on extracted parasitics
# mends them, with margins wide enough for the maximum-RC extraction at sign-off. Only the nets
# whose pins changed or moved are routed again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# decap_check comes from the decap hook, which the flow sources in this session before routing.
set decap_record $::env(RESULTS_DIR)/5_2_decap.txt
decap_check $decap_record "detailed routing"

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

set before [net_pins $block]
global_route -start_incremental
repair_design -slew_margin $::env(PART_ROUTED_SLEW_MARGIN) -cap_margin $::env(PART_ROUTED_CAP_MARGIN)
detailed_placement
set rerouted 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
utl::info FLW 960 "Routing $rerouted nets again after the electrical repair."
detailed_route {*}$::all_args

if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

# The legalizer takes decap for fill, so a moved one would meet Metal1 that is routed already.
decap_check $decap_record "the electrical repair"
