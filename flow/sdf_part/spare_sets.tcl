# Spare cells for metal-only ECOs, in sets placed on free sites after global placement

# The flow runs its hooks inside a proc, so the procs keep their settings and state in a namespace.
namespace eval spares {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDefUnits]

  # One set, as the floorplan documents derive it (section Spare cells). Every gate input and flop
  # D is tied low, and the flops take their clock through the set's own gate.
  variable gates {
    sg13g2_inv_1 4 sg13g2_inv_4 2 sg13g2_buf_2 2 sg13g2_buf_4 2 sg13g2_dlygate4sd3_1 2
    sg13g2_nand2_1 6 sg13g2_nand2_2 2 sg13g2_nor2_1 6 sg13g2_nor2_2 2 sg13g2_a22oi_1 2
    sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_xnor2_1 2 sg13g2_xor2_1 2 sg13g2_mux2_1 2
  }
  variable flop sg13g2_sdfrbpq_1
  variable flops 8
  variable clock_gate sg13g2_slgcp_1
  variable tie_low {sg13g2_tielo L_LO}
  variable set_buffer sg13g2_buf_4
  variable lockup sg13g2_dllrq_1
  variable tie_high sg13g2_tiehi

  # A shared tie cell takes at most 8 loads. The wire budget of the partition's shared ties allows
  # 70 um to each of 8 loads of 15 fF (floorplan document, section Tie cells), and the spare inputs
  # are lighter.
  variable tie_fanout 8
  variable tie_reach 70.0

  # row segments that take spares: bottom, height, origin, site width, orientation, free intervals
  variable segments {}
  variable cells {}

  # lower left corner of the free site nearest to a cell centre at (x, y), which is then taken
  proc take_site {width x y} {
    variable segments
    set order {}
    set index 0
    foreach segment $segments {
      lassign $segment bottom height
      lappend order [list [expr {abs($bottom + $height / 2 - $y)}] $index]
      incr index
    }
    set best {}
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry dy index
      if {[llength $best] && $dy >= [lindex $best 0]} {
        break
      }
      lassign [lindex $segments $index] bottom height origin site orient free
      set slot 0
      foreach interval $free {
        lassign $interval left right
        if {$right - $left >= $width} {
          set x0 [expr {min(max($x - $width / 2, $left), $right - $width)}]
          set x0 [expr {$left + ($x0 - $left) / $site * $site}]
          set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $index $slot $x0]
          }
        }
        incr slot
      }
    }
    if {![llength $best]} {
      utl::error FLW 981 "No free site of [expr {$width / double($::spares::dbu)}] um is left for a spare cell."
    }
    lassign $best cost index slot x0
    lassign [lindex $segments $index] bottom height origin site orient free
    lassign [lindex $free $slot] left right
    set pieces {}
    if {$x0 > $left} {
      lappend pieces [list $left $x0]
    }
    if {$x0 + $width < $right} {
      lappend pieces [list [expr {$x0 + $width}] $right]
    }
    lset segments $index 5 [lreplace $free $slot $slot {*}$pieces]
    list $x0 $bottom $orient
  }

  proc add_cell {name master_name x y} {
    variable block
    variable db
    variable cells
    set master [$db findMaster $master_name]
    lassign [take_site [$master getWidth] $x $y] x0 y0 orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    lappend cells $inst
    return $inst
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc add_net {name} {
    variable block
    odb::dbNet_create $block $name
  }

  # Tie-lo cells for loads given as {iterm x y}, at most tie_fanout to a cell. The loads are taken
  # row by row, snaking left and right, so that neighbours in that order lie close together.
  proc tie_off {loads prefix} {
    variable dbu
    variable tie_low
    variable tie_fanout
    lassign $tie_low master_name pin
    set by_row {}
    foreach load $loads {
      dict lappend by_row [lindex $load 2] $load
    }
    set order {}
    set turn 0
    foreach y [lsort -integer [dict keys $by_row]] {
      set row [lsort -integer -index 1 [dict get $by_row $y]]
      lappend order {*}[expr {$turn ? [lreverse $row] : $row}]
      set turn [expr {!$turn}]
    }
    set count 0
    set worst 0
    for {set first 0} {$first < [llength $order]} {incr first $tie_fanout} {
      set group [lrange $order $first [expr {$first + $tie_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set cell [add_cell "${prefix}_$count" $master_name [expr {$sum_x / [llength $group]}] \
                  [expr {$sum_y / [llength $group]}]]
      # A net named like its tie cell would share the cell's entry in the parasitics' name map.
      set net [add_net "${prefix}_net_$count"]
      [$cell findITerm $pin] connect $net
      lassign [centre $cell] tie_x tie_y
      foreach load $group {
        lassign $load iterm x y
        $iterm connect $net
        set worst [expr {max($worst, abs($x - $tie_x) + abs($y - $tie_y))}]
      }
      $cell setDoNotTouch 1
      $net setDoNotTouch 1
      incr count
    }
    list $count [expr {$worst / double($dbu)}]
  }

  # net that a port's loads hang on, behind the port buffer where the port drives one alone
  proc port_load_net {name} {
    variable block
    set net [[$block findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isInputSignal] && [[[lindex $iterms 0] getInst] isDoNotTouch]} {
      foreach iterm [[[lindex $iterms 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
    return $net
  }
}

set block $spares::block
set dbu $spares::dbu
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# Areas that take sets, as boxes in dbu with their x and y margins: the bands below and above the
# SRAM stack, and the gap rows at both edges and between the columns
set stack_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set stack_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set margin [expr {20 * $dbu}]
set halo [expr {$::env(PART_MACRO_HALO) * $dbu}]
set areas [list [list [$core xMin] [$core yMin] [$core xMax] $stack_bottom $margin $margin] \
                [list [$core xMin] $stack_top [$core xMax] [$core yMax] $margin $margin]]
set columns_x [lsort -integer -unique [concat [$core xMin] [$core xMax] \
  {*}[lmap inst $macros {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]]
foreach {left right} $columns_x {
  set x0 [expr {$left == [$core xMin] ? $left : $left + $halo}]
  set x1 [expr {$right == [$core xMax] ? $right : $right - $halo}]
  lappend areas [list $x0 $stack_bottom $x1 $stack_top 0 $margin]
}
set keep_outs {}

# Port buffers stand at the pins and the SRAMs' interface registers at the macro edges, so in the
# bands the spares keep 20 um inside every edge. A gap is narrower than that, and keeps the margin
# at its ends only.

# Free sites of the rows in the areas, after global placement. A cell counts in the row that holds
# its centre, since the placer has not yet legalized it.
# the gaps' placement blockages, which served global placement alone
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == $stack_bottom && [$box yMax] == $stack_top && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1 margin_x margin_y
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
      set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    if {[$box yMin] < $y0 + $margin_y || [$box yMax] > $y1 - $margin_y || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set taken {}
    dict for {centre_y spans} $occupied {
      if {$centre_y >= [$box yMin] && $centre_y < [$box yMax]} {
        lappend taken {*}$spans
      }
    }
    foreach keep_out $keep_outs {
      lassign $keep_out kx0 ky0 kx1 ky1
      if {[$box yMax] > $ky0 && [$box yMin] < $ky1} {
        lappend taken [list $kx0 $kx1]
      }
    }
    set free {}
    set left [expr {max($origin, $x0 + $margin_x)}]
    set end [expr {min([$box xMax], $x1 - $margin_x)}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span span_left span_right
      if {$span_left > $left} {
        lappend free [list $left [expr {min($span_left, $end)}]]
      }
      set left [expr {max($left, $span_right)}]
    }
    lappend free [list $left $end]
    set free [lmap interval $free {
      lassign $interval a b
      set a [expr {$origin + ($a - $origin + $site - 1) / $site * $site}]
      set b [expr {$origin + ($b - $origin) / $site * $site}]
      expr {$b > $a ? [list $a $b] : [continue]}
    }]
    lappend spares::segments [list [$box yMin] [$box dy] $origin $site [$row getOrient] $free]
  }
}

# Set centres on a grid over each area. A site at a grid cell's corner lies W / 2nx + H / 2ny from
# its set's centre, and the set's own spread comes on top. The grid with the fewest sets within the
# distance is taken.
set distance [expr {$::env(SPARE_DISTANCE) * $dbu}]
set spread [expr {$::env(SPARE_SPREAD) * $dbu}]
set centres {}
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set grid {}
  for {set lines 1} {$lines <= 10} {incr lines} {
    set reach [expr {$distance - $spread - $height / (2.0 * $lines)}]
    if {$reach <= 0} {
      continue
    }
    set columns [expr {int(ceil($width / (2.0 * $reach)))}]
    if {![llength $grid] || $columns * $lines < [lindex $grid 0] * [lindex $grid 1]} {
      set grid [list $columns $lines]
    }
  }
  lassign $grid columns lines
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + round(($column + 0.5) * $width / $columns)}] \
                            [expr {$y0 + round(($line + 0.5) * $height / $lines)}]]
    }
  }
  utl::info FLW 982 [format "Spare area from y = %.2f to %.2f um: %d x %d sets, corner %.1f um from a centre." \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $columns $lines \
    [expr {($width / (2.0 * $columns) + $height / (2.0 * $lines)) / $dbu}]]
}

# The ring set stands at the ring node, which the ring_clk registers surround.
set ring_x 0
set ring_y 0
set ring_flops [all_registers -clock ring_clk -edge_triggered -cells]
foreach cell $ring_flops {
  lassign [spares::centre [$block findInst [get_full_name $cell]]] x y
  incr ring_x $x
  incr ring_y $y
}
set ring_x [expr {$ring_x / [llength $ring_flops]}]
set ring_y [expr {$ring_y / [llength $ring_flops]}]

# Every wire between the bands passes the gaps beside the SRAMs, which hold a set of their own
# already. A ring node beside the stack takes its set in the nearer band instead.
if {$ring_y > $stack_bottom - $margin && $ring_y < $stack_top + $margin} {
  set ring_y [expr {$ring_y - $stack_bottom < $stack_top - $ring_y ? $stack_bottom - $margin : $stack_top + $margin}]
}
lappend centres [list $ring_x $ring_y ring_clk]

set scan_enable [spares::port_load_net scan_en]
set set_index 0
set tie_cells 0
set worst_tie 0.0
set worst_spread 0.0
foreach centre $centres {
  lassign $centre set_x set_y clock
  if {$clock eq ""} {
    set clock core_clk
  }
  set prefix spare_$set_index
  set low_loads {}

  # The set's clock gate opens only while scan_en is high (GATE and SCE both on scan_en, see the
  # release 1.2 notes in the floorplan document). It sits on its clock port while the cells are
  # placed. The tree is built without it, and the spare branch takes it after the tree.
  set gate [spares::add_cell ${prefix}_clock_gate $spares::clock_gate $set_x $set_y]
  set gated_clock [spares::add_net ${prefix}_gclk]
  [$gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$gate findITerm GATE] connect $scan_enable
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated_clock

  # A clock buffer of the set drives its eight flops, and the lockup latch at the set's exit of
  # its chain takes the gated clock itself. The buffer and the latch count with the clock tree.
  set set_buffer [spares::add_cell clkbuf_$prefix $spares::set_buffer $set_x $set_y]
  set buffered_clock [spares::add_net clkbuf_${prefix}_net]
  [$set_buffer findITerm A] connect $gated_clock
  [$set_buffer findITerm X] connect $buffered_clock
  set lockup [spares::add_cell scan_lockup_$set_index $spares::lockup $set_x $set_y]
  [$lockup findITerm GATE_N] connect $gated_clock
  set lockup_tie [spares::add_cell scan_lockup_tie_$set_index $spares::tie_high $set_x $set_y]
  set lockup_reset [spares::add_net scan_lockup_tie_net_$set_index]
  [$lockup_tie findITerm L_HI] connect $lockup_reset
  [$lockup findITerm RESET_B] connect $lockup_reset
  [$lockup findITerm Q] connect [spares::add_net scan_lockup_q_$set_index]
  foreach inst [list $set_buffer $lockup_tie] {
    $inst setDoNotTouch 1
  }
  $lockup_reset setDoNotTouch 1

  set set_flops {}
  for {set index 0} {$index < $spares::flops} {incr index} {
    set flop [spares::add_cell ${prefix}_flop_$index $spares::flop $set_x $set_y]
    [$flop findITerm CLK] connect $buffered_clock
    [$flop findITerm RESET_B] connect $scan_enable
    [$flop findITerm Q] connect [spares::add_net ${prefix}_q_$index]
    lappend low_loads [concat [$flop findITerm D] [spares::centre $flop]]
    lappend set_flops $flop
  }
  $buffered_clock setDoNotTouch 1

  # gates, widest first so that the small ones fill the gaps
  set members {}
  set index 0
  foreach {master_name count} $spares::gates {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members [list [[$spares::db findMaster $master_name] getWidth] ${prefix}_gate_$index $master_name]
      incr index
    }
  }
  set set_gates {}
  foreach member [lsort -integer -decreasing -index 0 $members] {
    lassign $member width name master_name
    set inst [spares::add_cell $name $master_name $set_x $set_y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_loads [concat $iterm [spares::centre $inst]]
      }
    }
    lappend set_gates $inst
  }

  # the inputs, on shared tie-lo cells
  lassign [spares::tie_off $low_loads ${prefix}_low] count reach
  incr tie_cells $count
  set worst_tie [expr {max($worst_tie, $reach)}]

  # Repair and buffer removal leave the gates alone. The flops and the clock gate stay free.
  foreach inst $set_gates {
    $inst setDoNotTouch 1
  }
  foreach inst [concat $set_gates $set_flops [list $gate $set_buffer $lockup]] {
    lassign [spares::centre $inst] x y
    set worst_spread [expr {max($worst_spread, (abs($x - $set_x) + abs($y - $set_y)) / double($dbu))}]
  }
  utl::info FLW 986 [format "Spare set %d on %s at (%.1f, %.1f) um." $set_index $clock \
    [expr {$set_x / double($dbu)}] [expr {$set_y / double($dbu)}]]
  incr set_index
}
global_connect

set spare_area 0.0
foreach inst [lmap cell $spares::cells {expr {[string match spare_* [$cell getName]] ? $cell : [continue]}}] {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
utl::info FLW 983 [format "Spare cells: %d sets, %d cells with %d tie cells, %.0f um2, %.2f %% of the areas' rows." \
  $set_index [llength $spares::cells] $tie_cells [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $row_area}]]
utl::info FLW 984 [format "Spare sets: cells up to %.1f um from their set centre, ties up to %.1f um from their loads." \
  $worst_spread $worst_tie]
if {$worst_spread > $::env(SPARE_SPREAD) || $worst_tie > $spares::tie_reach} {
  utl::warn FLW 985 "A spare set spreads past SPARE_SPREAD, or a tie cell past its reach. The floorplan check judges the coverage."
}
