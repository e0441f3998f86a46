# Spare branch: the core_clk spare sets' clock gates behind one clock gate on scan_en, with a small
# buffer tree of their own outside the main tree's balance. In mode func that gate is closed, so
# only its own clock pin toggles.
namespace eval spare_branch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDefUnits]
  variable count 0
  variable leaf_loads 6
  variable leaf_reach 400
  variable hop 500
}

proc spare_branch::buffer {x y master} {
  variable block
  variable db
  variable count
  set inst [odb::dbInst_create $block [$db findMaster $master] clkbuf_spare_branch_$count]
  lassign [legal_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clkbuf_spare_branch_${count}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  incr count
  list $inst $net
}

# A point off the SRAMs: one inside a macro moves to the nearer edge of the stack above or below it.
proc spare_branch::legal_point {x y} {
  variable block
  variable dbu
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {8 * $dbu}]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set stack [stack_edges]
      lassign $stack bottom top
      set y [expr {$y - $bottom < $top - $y ? $bottom - 12 * $dbu : $top + 8 * $dbu}]
    }
  }
  list $x $y
}

proc spare_branch::stack_edges {} {
  variable block
  set bottoms {}
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend bottoms [[$inst getBBox] yMin]
      lappend tops [[$inst getBBox] yMax]
    }
  }
  list [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops]
}

# Connects a driver's net to a load {iterm x y} from (x0, y0), with repeaters on long hops
proc spare_branch::reach {net x0 y0 load} {
  variable hop
  variable dbu
  lassign $load iterm x y
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set steps [expr {int(ceil($length / double($hop * $dbu)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set px [expr {$x0 + ($x - $x0) * $step / $steps}]
    set py [expr {$y0 + ($y - $y0) * $step / $steps}]
    lassign [buffer $px $py sg13g2_buf_8] repeater repeater_net
    [$repeater findITerm A] connect $net
    set net $repeater_net
  }
  $iterm connect $net
}

# Tree over loads {iterm x y}: a leaf buffer for a few close loads, else two halves split across
# the longer side. Returns the subtree's input as a load.
proc spare_branch::tree {loads} {
  variable leaf_loads
  variable leaf_reach
  variable dbu
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  if {[llength $loads] <= $leaf_loads && $width + $height <= $leaf_reach * $dbu} {
    set children $loads
  } else {
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set children [list [tree [lrange $sorted 0 [expr {$half - 1}]]] [tree [lrange $sorted $half end]]]
  }
  lassign [buffer $x $y sg13g2_buf_8] inst net
  lassign [$inst getLocation] bx by
  foreach child $children {
    reach $net $bx $by $child
  }
  list [$inst findITerm A] $bx $by
}

proc spare_branch::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The branch gate beside the core_clk pin, on the port's net ahead of the root delay, and a strong
# buffer behind it that starts the tree
proc spare_branch::build {gates} {
  variable block
  variable db
  set port [$block findBTerm core_clk]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 20000)}]
  set y [$pin yMin]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] clock_gate_spare_branch]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set scan_enable [[[lindex $gates 0] findITerm GATE] getNet]
  [$gate findITerm CLK] connect [$port getNet]
  [$gate findITerm GATE] connect $scan_enable
  [$gate findITerm SCE] connect $scan_enable
  set gated [odb::dbNet_create $block clock_gate_spare_branch_net]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated

  lassign [buffer $x $y sg13g2_buf_16] first first_net
  [$first findITerm A] connect $gated
  set loads [lmap inst $gates {concat [$inst findITerm CLK] [centre $inst]}]
  lassign [$first getLocation] fx fy
  reach $first_net $fx $fy [tree $loads]

  # Repair leaves the branch as built.
  variable count
  for {set index 0} {$index < $count} {incr index} {
    [$block findInst clkbuf_spare_branch_$index] setDoNotTouch 1
  }
  $gate setDoNotTouch 1
  utl::info FLW 996 "Spare branch: [llength $gates] set clock gates behind clock_gate_spare_branch, $count buffers."
}

# The ring set's gate on the ring_clk tree: the net nearest the root that keeps the clock's sense
# and has room under the fanout limit of 8
proc spare_branch::ring_tap {gate} {
  variable block
  set level [list [list [[$block findBTerm ring_clk] getNet] 0]]
  set depth 0
  set best {}
  lassign [centre $gate] gx gy
  while {[llength $level] && ![llength $best]} {
    set next {}
    foreach entry $level {
      lassign $entry net inverted
      set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {$depth > 0 && !$inverted && $loads < 8} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]] \
              && [regexp {_(inv|buf)_} [[$inst getMaster] getName] -> kind]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            }
          }
        }
      }
    }
    set level $next
    incr depth
  }
  if {![llength $best]} {
    utl::error FLW 997 "No net of the ring_clk tree can take the ring set's clock gate."
  }
  [$gate findITerm CLK] connect [lindex $best 1]
  utl::info FLW 998 "Ring set clock gate on [[lindex $best 1] getName], depth [expr {$depth - 1}]."
}
