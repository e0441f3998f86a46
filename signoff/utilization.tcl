# Partition utilization from the final DEF: cells and macros over the core area, fill and decap left out

set platform $::env(PLATFORM_DIR)
set def $::env(UTILIZATION_DEF)
set target 56.0
if {![file isfile $def]} {
  error "missing input: no DEF at $def"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $def

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # The kit's fill and decap cells are both CORE SPACER.
  if {[$master isFiller]} {
    incr spacers
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $::env(UTILIZATION_OUT) w]
foreach {name value} [list cells $cells fill_and_decap $spacers cell_area_um2 [format %.0f $cell_area] \
                        macro_area_um2 [format %.0f $macro_area] core_area_um2 [format %.0f $core_area] \
                        utilization_pct [format %.2f $utilization] target_pct [format %.1f $target]] {
  puts $summary [format "%-16s %s" $name $value]
  puts [format "%-16s %s" $name $value]
}
close $summary

# The core was sized for the target, so a lower figure means die area spent on nothing.
if {$utilization < $target} {
  puts [format "FAIL: utilization %.2f %% is under the target of %.1f %%" $utilization $target]
  exit 1
}
