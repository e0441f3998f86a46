# Supply pins at both ends of the TopMetal2 straps

# The top is fed at the west and east die edges only, so the pins are short pieces at the strap ends
# and not the whole straps. Sign-off then takes its IR drop from these feed points.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    odb::dbObstruction_destroy $obstruction
  }
}

set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 10.0]
set layer [[ord::get_db_tech] findLayer TopMetal2]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # The grid generator leaves pins where the Metal1 rails meet the west edge. They are replaced.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      if {[$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} {
        continue
      }
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                            [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 904 "$net_name has no TopMetal2 strap from the west to the east die edge"
  }
  puts "$net_name: $count feed pins on TopMetal2"
}
