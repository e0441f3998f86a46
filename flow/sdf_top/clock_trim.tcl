# Tree delay trim against u_part3's registers

# The delay ahead of the top's own tree makes up for the difference between that tree and the
# partition's, but the tree builder's insertion moves with the placement (0.92 to 1.19 ns between
# two builds of one netlist). Each delay cell of the chain is therefore sized again here, once the
# tree exists, so that the top's registers meet u_part3's at both corners.
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# offset of the top's registers after u_part3's at each corner
proc trim_offsets {} {
  set offsets [neighbour_offsets]
  dict create slow [dict get $offsets slow top] fast [dict get $offsets fast top]
}

proc trim_cost {offsets} {
  set cost 0.0
  foreach corner {slow fast} {
    set error [expr {abs([dict get $offsets $corner] - $::env(TOP_CLOCK_TRIM_TARGET_[string toupper $corner]))}]
    set cost [expr {max($cost, $error)}]
  }
  return $cost
}

set block [ord::get_db_block]
# Every cell of the chain but its last, which drives the tree, is sized.
set trim_cells {}
foreach {inst net} $::clock_ladder_cells {
  if {[string match clock_tree_delay_* [$inst getName]]} {
    lappend trim_cells $inst
  }
}
set trim_cells [lrange $trim_cells 0 end-1]

foreach inst $trim_cells {
  $inst setDoNotTouch 0
}
estimate_parasitics -placement
set offsets [trim_offsets]
set cost [trim_cost $offsets]
utl::info FLW 915 [format "Tree delay before the trim: top registers %+.3f ns (slow), %+.3f ns (fast) after u_part3's." \
                     [dict get $offsets slow] [dict get $offsets fast]]

# Each cell in turn takes the size that serves best, until a whole pass changes nothing.
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach inst $trim_cells {
    set best [[$inst getMaster] getName]
    foreach master $::env(TOP_CLOCK_TRIM_CELLS) {
      replace_cell [get_cells [$inst getName]] $master
      set trial [trim_cost [trim_offsets]]
      if {$trial < $cost - 0.001} {
        set cost $trial
        set best $master
        set changed 1
      }
    }
    replace_cell [get_cells [$inst getName]] $best
  }
  if {!$changed} {
    break
  }
}

# The resized cells are legalised again and fixed, as the ladder is.
foreach inst $trim_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $trim_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
set offsets [trim_offsets]
utl::info FLW 916 [format "Tree delay after the trim: top registers %+.3f ns (slow), %+.3f ns (fast) after u_part3's, cells %s." \
                     [dict get $offsets slow] [dict get $offsets fast] \
                     [lmap inst $trim_cells {[$inst getMaster] getName}]]
