# Spare clock gates off the clock while the tree is built, and onto a leaf of the tree after it
#
# Left on core_clk, the tree builder balanced the spare flops behind their gates with every other
# register. That made the partition's tree 0.4 ns later at the slow corner and its buffers 0.16 mW
# dearer at the workload. The spare flops see clock edges in mode shift alone, so they need no
# balance, and each gate takes a leaf net nearby instead. Only the partition does this: at the top,
# where most registers before a spare flop on the chains hang on leaves themselves, the stage that
# the gate adds made the zero-delay scan shift lose bits.

proc spare_clocks_off {} {
  set block [ord::get_db_block]
  set ::spare_clock_gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_clock_gate$} [$inst getName]]} {
      set pin [$inst findITerm CLK]
      if {[$pin getNet] eq "NULL"} {
        utl::error FLW 960 "Spare clock gate [$inst getName] is on no clock net."
      }
      $pin disconnect
      lappend ::spare_clock_gates $inst
    }
  }
  utl::info FLW 961 "Took [llength $::spare_clock_gates] spare clock gates off the clock."
}

# Each gate goes to the net, among those that a tree buffer drives into register clock pins with
# room under the fanout limit of 8, that has a pin nearest to it.
proc spare_clocks_on {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set sinks 0
      set registers 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr sinks
          if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            incr registers
          }
        }
      }
      if {$registers > 0 && $sinks < 8} {
        set points [lmap pin [$net getITerms] {[$pin getInst] getLocation}]
        lappend leaves [list $net $points $sinks]
      }
    }
  }

  foreach gate $::spare_clock_gates {
    lassign [$gate getLocation] gate_x gate_y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] net points sinks
      if {$sinks >= 8} {
        continue
      }
      foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    if {$best < 0} {
      utl::error FLW 962 "No leaf of the clock tree has room for spare clock gate [$gate getName]."
    }
    lassign [lindex $leaves $best] net points sinks
    [$gate findITerm CLK] connect $net
    lset leaves $best 3 [expr {$sinks + 1}]
    utl::info FLW 963 [format "Spare clock gate %s on %s, %.1f um from its nearest pin." [$gate getName] \
      [$net getName] [expr {$best_distance / double([$block getDefUnits])}]]
  }
}
