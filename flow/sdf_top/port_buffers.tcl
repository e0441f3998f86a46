# Port buffers

# Every port that switches gets a buffer. The placer would take the buffers out again before it
# places, and the repairs would resize them, so they are marked dont_touch.
buffer_ports

set block [ord::get_db_block]
set die [$block getDieArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
    $inst setDoNotTouch 1
    lappend port_buffers [list $bterm $inst]
  }
}

# buffer_ports passes over inputs that the constraints hold constant in mode func, but scan_in
# switches in shift mode, so those inputs get their buffers here. Clock inputs get theirs from the
# clock tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered [lmap entry $port_buffers {[lindex $entry 0] getName}]
set buffer_cell [[[lindex $port_buffers 0 1] getMaster] getName]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $buffered || $name in $clock_ports} {
    continue
  }
  set inst [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer_cell \
              -buffer_name port_buffer -net_name port_net]
  set inst [$block findInst [get_full_name $inst]]
  $inst setDoNotTouch 1
  lappend port_buffers [list $bterm $inst]
}

# South row: each block port buffer fixed straight under its pin
set south_row {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [$die xMin] && [[$row getBBox] xMax] == [$die xMax]} {
    set south_row $row
  }
}
set row_box [$south_row getBBox]
set site_width [[$south_row getSite] getWidth]
set taken {}
set south_buffers {}
foreach entry $port_buffers {
  lassign $entry bterm inst
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin_box yMin] != [$die yMin]} {
    continue
  }
  set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$row_box xMin]}]
  set site [expr {$center / $site_width - $sites / 2}]
  while {[dict exists $taken $site] || [dict exists $taken [expr {$site + $sites - 1}]]} {
    incr site
  }
  for {set index 0} {$index < $sites} {incr index} {
    dict set taken [expr {$site + $index}] 1
  }
  $inst setOrient [$south_row getOrient]
  $inst setLocation [expr {[$row_box xMin] + $site * $site_width}] [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend south_buffers $inst
}

# The part of the south row under the partitions and channels is an exclusive region of these
# buffers, so that no other cell is placed there
set strip_x [$row_box xMin]
set region_x [$row_box xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$row ne $south_row && [$box yMin] == [$row_box yMax]} {
    if {[$box xMin] == [$die xMin]} {
      set strip_x [$box xMax]
    } else {
      set region_x [$box xMin]
    }
  }
}
set region [odb::dbRegion_create $block south_row]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_x [$row_box yMin] $region_x [$row_box yMax]
set group [odb::dbGroup_create $region south_row]
foreach inst $south_buffers {
  $group addInst $inst
}
puts "[llength $port_buffers] port buffers, [llength $south_buffers] of them fixed in the south row"
