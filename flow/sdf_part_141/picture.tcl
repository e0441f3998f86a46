# Picture of the routed release 1.4.1 partition, with the spare sets and the spare clock branch marked
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(PART_OUT)/sdf_part.def
set block [ord::get_db_block]

# Highlights need the GUI's session, which runs offscreen here.
set ::picture_body {
set sets 0
set branch 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_\d+_(gate|flop|clock_gate)} $name]} {
    gui::highlight_inst $name 0
    incr sets
  } elseif {[regexp {^(clock_gate_spare_branch|clkbuf_spare_|scan_lockup_\d+$|clkbuf_root_delay_)} $name]} {
    gui::highlight_inst $name 1
    incr branch
  }
}
foreach net [$block getNets] {
  if {[regexp {^(clock_gate_spare_branch_net|clkbuf_spare_branch_\d+_net)$} [$net getName]]} {
    gui::highlight_net [$net getName] 1
  }
}
if {$sets == 0 || $branch == 0} {
  error "no spare set or spare branch cell in [$block getName]"
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 2.0 $::env(PART_OUT)/sdf_part_141.png
}
gui::show $::picture_body false
