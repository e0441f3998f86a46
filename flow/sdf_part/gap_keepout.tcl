# Gaps beside the SRAM stack, kept free of cells during global placement
# Every wire between band A and band B runs through the three gaps, and a cell that the placer puts
# there takes tracks from those wires for its pins and its own nets. Logic that lands beside the stack
# stands at a gap's mouth instead. The spare sets of the gaps are placed after global placement, once
# these blockages are gone (spare_sets.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {$::env(PART_MACRO_HALO) * [$block getDefUnits]}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set stack_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set stack_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set edges [lsort -integer -unique [concat [$core xMin] [$core xMax] \
  {*}[lmap inst $macros {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]]

foreach {left right} $edges {
  set x0 [expr {$left == [$core xMin] ? $left : $left + $halo}]
  set x1 [expr {$right == [$core xMax] ? $right : $right - $halo}]
  odb::dbBlockage_create $block $x0 $stack_bottom $x1 $stack_top
}
utl::info FLW 942 "Kept [expr {[llength $edges] / 2}] gaps beside the SRAM stack free for global placement."
