# Feedthroughs: every output that an input port drives through buffers alone gets a chain of its
# own, apart from the port's inner loads. One buffer stands at each pin and one midway, so the
# chains of the clock slots match and no segment is longer than half the partition. The chains
# are kept from repair and from the clock tree builder, which would unmatch them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set buffer_master [$db findMaster sg13g2_buf_8]
set stages 3

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# input port behind a net, through buffers and pairs of inverters
proc feeding_port {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "NULL" : $bterm}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
      return NULL
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Buffers that drove only the port are left without loads once the port moves to its chain.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set chains 0
set removed 0
foreach output [$block getBTerms] {
  if {[$output getIoType] ne "OUTPUT" || [$output getSigType] ne "SIGNAL" || [$output getNet] eq "NULL"} {
    continue
  }
  set input [feeding_port [$output getNet]]
  if {$input eq "NULL"} {
    continue
  }
  lassign [pin_centre $input] x0 y0
  lassign [pin_centre $output] x1 y1
  set core [$block getCoreArea]
  set inset [expr {5 * $dbu}]
  set x0 [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x0))}]
  set x1 [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x1))}]
  set name [$output getName]
  regsub -all {[\[\]]} $name _ base

  set old_net [$output getNet]
  $output disconnect
  set before [llength [$block getInsts]]
  remove_dead_buffers $old_net
  incr removed [expr {$before - [llength [$block getInsts]]}]

  # A net that keeps inner loads gives up the port's name, so netlist and parasitics agree on it.
  set old_net [$block findNet $name]
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    $old_net rename "${base}_inner"
  }

  set net [$input getNet]
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "feedthrough_buffer_${base}_$stage"]
    set share [expr {double($stage - 1) / ($stages - 1)}]
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # The last net takes the port's name, or netlist writers emit an assign to an undeclared wire.
    set net_name "feedthrough_${base}_$stage"
    if {$stage == $stages} {
      set net_name $name
    }
    set net [odb::dbNet_create $block $net_name]
    [$buffer findITerm X] connect $net
    lappend chain $buffer $net
  }
  $output connect $net
  foreach object $chain {
    $object setDoNotTouch 1
  }
  incr chains
}
global_connect
utl::info FLW 930 "Buffered $chains feedthroughs with $stages buffers each, and removed $removed buffers left without loads."
