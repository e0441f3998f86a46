# Clock balance on the routed top
# The ladder and the tree delay are sized on estimated wires, and routing moved the levels' mean
# arrivals against each other by up to 0.06 ns at the slow corner, differently from build to build.
# Here every ladder and tree delay cell is sized once more on the router's extraction, so that each
# level meets its west neighbour at both corners, and only the nets whose pins moved are routed again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# decap_check comes from the decap hook, which the flow sources in this session before routing.
set decap_record $::env(RESULTS_DIR)/5_2_decap.txt
decap_check $decap_record "detailed routing"

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_clock_balance.spef
read_spef $::env(RESULTS_DIR)/5_2_clock_balance.spef
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# The flat clock report reads each offset from the partitions' netlists and sign-off's extraction,
# which differs from this session's by TOP_CLOCK_BALANCE_GAP (flat less flow, by corner and level).
# The worst offset rules, and the sum of all breaks its ties, so that a pair under the worst one is
# still brought in.
set ::balance_gap {}
foreach {corner level gap} $::env(TOP_CLOCK_BALANCE_GAP) {
  dict set ::balance_gap $corner $level $gap
}

proc balance_cost {} {
  set worst 0.0
  set sum 0.0
  dict for {corner offsets} [neighbour_offsets] {
    dict for {level offset} $offsets {
      set flat [expr {abs($offset + [dict get $::balance_gap $corner $level])}]
      set worst [expr {max($worst, $flat)}]
      set sum [expr {$sum + $flat}]
    }
  }
  return [expr {$worst + 0.1 * $sum}]
}

proc report_offsets {id when} {
  set offsets [neighbour_offsets]
  set text {}
  foreach corner {slow fast} {
    lappend text "$corner [join [lmap {level offset} [dict get $offsets $corner] {format "%s %+.3f" $level $offset}] {, }]"
  }
  utl::info FLW $id "Level offsets $when, each against its west neighbour (ns): [join $text {; }]."
}

# The slot stages and the tree delay, but not the root, the tap or the tree delay's last cell,
# which drives the tree.
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(ladder|tree_delay)_(\d+)$} [$inst getName] -> kind index]} {
    lappend cells [list $index $inst $kind]
  }
}
set cells [lsort -integer -index 0 $cells]
set ladder [lmap entry $cells {expr {[lindex $entry 2] eq "ladder" && [lindex $entry 0] > 1 ? [lindex $entry 1] : [continue]}}]
set tree [lmap entry $cells {expr {[lindex $entry 2] eq "tree_delay" ? [lindex $entry 1] : [continue]}}]
set trim_cells [concat $ladder [lrange $tree 0 end-1]]
if {[llength $ladder] != 9 || [llength $tree] < 2} {
  utl::error FLW 917 "Clock ladder of [llength $ladder] slot cells and a tree delay of [llength $tree], not 9 and at least 2."
}

report_offsets 918 "after routing"
set cost [balance_cost]
foreach inst $trim_cells {
  $inst setDoNotTouch 0
}

# Each cell in turn takes the size that serves best, until a whole pass changes nothing.
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach inst $trim_cells {
    set best [[$inst getMaster] getName]
    foreach master $::env(TOP_CLOCK_TRIM_CELLS) {
      replace_cell [get_cells [$inst getName]] $master
      set trial [balance_cost]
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
report_offsets 919 "after the trim, on the old wires"

# Resized cells are legalised and fixed again, and only the nets whose pins changed or moved are
# routed again.
set before [net_pins $block]
foreach inst $trim_cells {
  $inst setPlacementStatus PLACED
}
global_route -start_incremental
detailed_placement
foreach inst $trim_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
set rerouted 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
utl::info FLW 920 "Routing $rerouted nets again after the clock trim: [lmap inst $trim_cells {[$inst getMaster] getName}]."
detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_clock_balance.spef
read_spef $::env(RESULTS_DIR)/5_2_clock_balance.spef
report_offsets 921 "after routing again"

# The legalizer takes decap for fill, so a moved one would meet Metal1 that is routed already.
decap_check $decap_record "the clock trim"
