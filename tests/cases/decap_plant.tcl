# Broken copies of a routed layout with decap, for the decap and utilization checks
set out $::env(CASE_OUT)

# first decap_4 and first decap_8 of the record
set first {}
set file [open $::env(DECAP_RECORD)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 5 && ![dict exists $first [lindex $line 1]]} {
    dict set first [lindex $line 1] [lindex $line 0]
  }
}
close $file

read_db $::env(STAGE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
write_db $out/clean.odb

# The database refuses to move a fixed cell, so each edit frees the cell and fixes it again.
# moved by one site
set inst [$block findInst [dict get $first sg13g2_decap_8]]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width}] $y
$inst setPlacementStatus FIRM
write_db $out/moved.odb
$inst setPlacementStatus PLACED
$inst setLocation $x $y

# no longer fixed
write_db $out/unfixed.odb
$inst setPlacementStatus FIRM

# swapped for a fill cell of its width
set inst [$block findInst [dict get $first sg13g2_decap_4]]
$inst setPlacementStatus PLACED
$inst swapMaster [$db findMaster sg13g2_fill_4]
$inst setPlacementStatus FIRM
write_db $out/swapped.odb
$inst setPlacementStatus PLACED
$inst swapMaster [$db findMaster sg13g2_decap_4]
$inst setPlacementStatus FIRM

# a decap under another name on top of the first one
set extra [odb::dbInst_create $block [$inst getMaster] spare_capacitor]
$extra setOrient [$inst getOrient]
$extra setLocation {*}[$inst getLocation]
$extra setPlacementStatus FIRM
write_db $out/extra.odb
odb::dbInst_destroy $extra

# Utilization inputs: the layout as it is, with decap as logic cells, and without fill and decap
write_def $out/spacers.def
write_db $out/spacers.odb
foreach master {sg13g2_decap_4 sg13g2_decap_8} {
  [$db findMaster $master] setType CORE
}
write_db $out/decap_as_logic.odb
foreach master {sg13g2_decap_4 sg13g2_decap_8} {
  [$db findMaster $master] setType CORE_SPACER
}

# removed
odb::dbInst_destroy [$block findInst [dict get $first sg13g2_decap_8]]
write_db $out/removed.odb

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
  }
}
write_def $out/bare.def
write_db $out/bare.odb
