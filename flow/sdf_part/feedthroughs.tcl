# Feedthroughs: every output that an input port drives through buffers alone gets a chain of its
# own, apart from the port's inner loads. One buffer stands at each pin and one midway, so the
# chains of the clock slots match and no segment is longer than half the partition.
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

set chains 0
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

  $output disconnect
  set net [$input getNet]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "feedthrough_${base}_$stage"]
    set share [expr {double($stage - 1) / ($stages - 1)}]
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "feedthrough_${base}_$stage"]
    [$buffer findITerm X] connect $net
  }
  $output connect $net
  incr chains
}
global_connect
utl::info FLW 930 "Buffered $chains feedthroughs with $stages buffers each."
