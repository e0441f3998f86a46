# Block columns: flood map R0 on band A, table MX on top of the flood map
source [file join [file dirname [info script]] bands.tcl]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {^u_blk([01])[./]} [$inst getName] -> column]} {
    utl::error FLW 901 "Macro [$inst getName] belongs to no block column."
  }
  set x [lindex $column_x0 $column]
  if {$master eq $flood_master} {
    place_macro -macro_name [$inst getName] -location [list $x $flood_y] -orientation R0 -exact
  } elseif {$master eq $table_master} {
    place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation MX -exact
  } else {
    utl::error FLW 902 "Unexpected macro [$master getName]."
  }
  $inst setPlacementStatus FIRM
}
