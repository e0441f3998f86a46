# Picture of the top region after the ECO, with the spare cells in use and the ECO's nets highlighted
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PART_VIEWS)/sdf_part.lef
read_def $::env(ECO_FINAL)/sdf_top.def
set block [ord::get_db_block]

# Highlights need the GUI's session, which runs offscreen here.
set ::picture_body {
# spare cells in use, as the ECO report lists them, and the nets that the ECO made
set report [open $::env(ECO_REPORT)]
set taken 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+\S+\s+(spare_[0-9]+_(?:gate|flop)_[0-9]+)\s} $line -> name]} {
    gui::highlight_inst $name 0
    incr taken
  } elseif {[regexp {^set clock gates taken: (.*)$} $line -> gates]} {
    foreach name $gates {
      gui::highlight_inst $name 0
      incr taken
    }
  }
}
close $report
if {$taken == 0} {
  error "no spare cell in use is listed in $::env(ECO_REPORT)"
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} {
    gui::highlight_net [$net getName] 1
  }
}

# cells and the highlights only: no routing layers
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set options {}
set die [$block getDieArea]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
save_image -resolution 0.8 -area [list [expr {$x1 - 660}] 0 $x1 $y1] {*}$options $::env(ECO_FINAL)/sdf_top_eco.png
}
gui::show $::picture_body false
