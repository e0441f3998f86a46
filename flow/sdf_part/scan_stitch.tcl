# Scan chains by location after global placement. Chains 0 to 7 hold the core_clk flops and
# chain 8 the ring_clk flops. Each chain runs from scan_in on the east edge to scan_fwd_out on
# the west edge. A spare set is one run of its chain, behind a lockup latch at its exit.

# Spare cells first, so that their flops join the chains
source $::env(SPARE_CELLS_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 8
set column_width [expr {40.0 * $dbu}]

# flops by clock
set domains {core_clk {} ring_clk {}}
set clocked {}
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set clocked [$inst getName] $clock
      if {![string match spare_* [$inst getName]]} {
        dict lappend domains $clock $inst
      }
    }
  }
}
set runs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match spare_* $name]} {
    regexp {^spare_(\d+)_flop_(\d+)$} $name -> set_index flop_index
    dict set runs $set_index $flop_index $inst
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $clocked $name]} {
    utl::error FLW 920 "Scan flop $name is clocked by neither core_clk nor ring_clk."
  }
}

# chain order: east to west in columns, snaking up and down
proc chain_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int(-$x / $column_width)}]
    set sense [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $sense $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The core flops are cut into horizontal stripes of equal count, one chain each, highest first.
set by_height [lmap entry [lsort -integer -decreasing -index 0 [lmap inst [dict get $domains core_clk] {
  list [lindex [$inst getLocation] 1] $inst
}]] {lindex $entry 1}]
set per_chain [expr {int(ceil([llength $by_height] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [chain_order [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $column_width]
}
lappend chains [chain_order [dict get $domains ring_clk] $column_width]

# Each spare set goes in as one run after the nearest design flop of a chain that holds fewer than
# its share of the sets, never at a chain's end, so no set splits another's run. Its flops take their clock from the spare branch, earlier than any chain flop,
# so only the run's exit needs the lockup latch.
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core_sets [llength [lmap gate [$block getInsts] {
  expr {[string match spare_*_clock_gate [$gate getName]] && [[[$gate findITerm CLK] getNet] getName] ne "ring_clk" ? $gate : [continue]}
}]]
set sets_per_chain [expr {int(ceil($core_sets / double($core_chains)))}]
set taken {}
foreach set_index [lsort -integer [dict keys $runs]] {
  set flops [lmap index [lsort -integer [dict keys [dict get $runs $set_index]]] {dict get $runs $set_index $index}]
  set gate [$block findInst spare_${set_index}_clock_gate]
  set on_ring [expr {[[[$gate findITerm CLK] getNet] getName] eq "ring_clk"}]
  lassign [centre_of $gate] set_x set_y
  set best {}
  set chain_index 0
  foreach chain $chains {
    if {($chain_index == 8) == $on_ring && ($on_ring || [dict get [dict incr taken $chain_index 0] $chain_index] < $sets_per_chain)} {
      set position 0
      foreach inst [lrange $chain 0 end-1] {
        if {[regexp {^(spare_|scan_lockup_)} [$inst getName]]} {
          incr position
          continue
        }
        lassign [centre_of $inst] x y
        set distance [expr {abs($x - $set_x) + abs($y - $set_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $chain_index $position]
        }
        incr position
      }
    }
    incr chain_index
  }
  lassign $best distance chain_index position
  dict incr taken $chain_index
  set run [concat [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops] \
             [list [$block findInst scan_lockup_$set_index]]]
  lset chains $chain_index [linsert [lindex $chains $chain_index] [expr {$position + 1}] {*}$run]
  utl::info FLW 925 "Spare set $set_index: a run of [llength $flops] flops and its lockup in chain $chain_index."
}

# net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set scan_enable [port_net $block scan_en]
set input_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set chain 0
foreach flops $chains {
  if {[llength $flops] == 0} {
    utl::error FLW 921 "Scan chain $chain has no flops."
  }

  # A chain must not end on the first stage of a synchronizer, nor start or end on a spare flop,
  # whose gate stays closed in mode func. The chain's port would then lose its arcs in the
  # partition's timing views. The nearest other flop takes the end.
  set names [lmap inst $flops {$inst getName}]
  set head [lsearch -not -regexp $names {^spare_|^scan_lockup_}]
  set flops [linsert [lreplace $flops $head $head] 0 [lindex $flops $head]]
  set names [lmap inst $flops {$inst getName}]
  set tail [lindex [lsearch -all -not -regexp $names {^spare_|^scan_lockup_|stage1}] end]
  set flops [linsert [lreplace $flops $tail $tail] end [lindex $flops $tail]]

  # A buffer at the port, so no chain input drives a flop straight from the pin
  set input [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$chain"]
  set box [[lindex [$input getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min([$box xMin], [$core xMax] - [$input_buffer getWidth])}] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [port_net $block "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  set latches 0
  foreach inst $flops {
    if {[string match scan_lockup_* [$inst getName]]} {
      [$inst findITerm D] connect $previous
      incr latches
    } else {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
    }
    set previous [[$inst findITerm Q] getNet]
  }

  # The tie that held scan_fwd_out low gives way to the last flop of the chain.
  set bterm [$block findBTerm "scan_fwd_out\[$chain\]"]
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 922 "scan_fwd_out\[$chain\] has no driver."
    }
    set driver_inst [$driver getInst]
    if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
      # A port that the tie drove straight gets a buffer of its own, since the last flop's Q also
      # feeds logic and sign-off wants a buffer between every port and the logic.
      $bterm disconnect
      set buffer [odb::dbInst_create $block $input_buffer "scan_out_buffer_$chain"]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      $buffer setLocation [expr {max([$box xMax], [$core xMin])}] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
      [$buffer findITerm X] connect $output
      $bterm connect $output
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $net
      }
      break
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      utl::error FLW 923 "scan_fwd_out\[$chain\] is driven by [$driver_inst getName], not by a tie."
    }
    set upstream [$input getNet]
    set upstream_driver [net_driver $upstream]
    if {$upstream_driver ne "NULL" && [string match sg13g2_tie* [[[$upstream_driver getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $previous
      break
    }
    set net $upstream
  }
  utl::info FLW 924 "Scan chain $chain: [expr {[llength $flops] - $latches}] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName], $latches lockup latches."
  incr chain
}
