# Columns and bands of the partition, from the core box and the SRAM masters
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set flood_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set table_master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set sram_width [expr {[$flood_master getWidth] / double($dbu)}]
set flood_height [expr {[$flood_master getHeight] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# The table's top edge lands on a row boundary. The two macros keep at least 2 um apart, because
# their n-wells reach their edges and the p-well between n-wells of different nets must be 1.8 um
# wide (NW.b1); the first stack with a 1.34 um gap broke it along the whole width.
set stack_gap 2.0
set column_x0 [list [expr {$core_x0 + $::env(PART_EDGE_GAP)}] [expr {$core_x1 - $::env(PART_EDGE_GAP) - $sram_width}]]
set flood_y [expr {$core_y0 + $::env(PART_BAND_A_ROWS) * $row_height}]
set stack_rows [expr {int(ceil(($flood_height + $table_height + $stack_gap) / $row_height))}]
set table_y [expr {$flood_y + $stack_rows * $row_height - $table_height}]
set band_b_y [expr {$flood_y + $stack_rows * $row_height + $::env(PART_MACRO_HALO)}]
