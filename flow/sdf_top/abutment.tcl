# Abutment nets

# Nets that join partition pins alone are the abutment wires and the west turnarounds. They are
# marked before the floorplan's first timing repair, so that no step puts a cell on them.
set block [ord::get_db_block]
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} {
    continue
  }
  set partition_pins 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      set partition_pins 0
      break
    }
  }
  if {$partition_pins} {
    $net setDoNotTouch 1
    incr wires
  }
}
puts "$wires nets between partition pins kept as wires"
