# Clock root delay of the partition: mean core_clk arrival at the registers, and the root cells
namespace eval clock_root {
  variable cells {clkbuf_root_delay_0 clkbuf_root_delay_1}
}

# Mean arrival of the core_clk registers in ns at each corner but typical, spare flops left out, since they hang
# on the spare branch outside the tree's balance
proc clock_root::arrivals {} {
  set clock [lindex [get_clocks core_clk] 0]
  set head "(core_clk ^) r "
  set means {}
  foreach corner [lsearch -all -inline -not -exact [lmap scene [sta::scenes] {$scene name}] typ] {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro] || [string match spare_* [get_full_name $pin]]} {
        continue
      }
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    if {![llength $times]} {
      utl::error FLW 989 "No core_clk register arrival at corner $corner."
    }
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# A buffer and a delay cell between the core_clk port and the tree's root, placed beside the root
proc clock_root::insert {} {
  variable cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm core_clk] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set root $iterm
    }
  }
  if {$root eq ""} {
    utl::error FLW 994 "core_clk drives no clock tree buffer."
  }
  lassign [[$root getInst] getLocation] x y
  set input $port_net
  foreach name $cells master {sg13g2_buf_4 sg13g2_dlygate4sd1_1} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_net]
    $input setSigType CLOCK
    [$inst findITerm X] connect $input
  }
  $root disconnect
  $root connect $input
}

proc clock_root::masters {buffer delay} {
  variable cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name $cells master [list $buffer $delay] {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
}

# Every pair of the given buffers and delay cells, judged by the worst corner's distance to the
# target arrivals; the best pair is left in place.
proc clock_root::choose {targets buffers delays} {
  set best {}
  foreach buffer $buffers {
    foreach delay $delays {
      masters $buffer $delay
      set arrivals [arrivals]
      set error 0.0
      set line "root $buffer $delay:"
      dict for {corner target} $targets {
        set offset [expr {[dict get $arrivals $corner] - $target}]
        set error [expr {max($error, abs($offset))}]
        append line [format " %s %.4f (%+.4f)" $corner [dict get $arrivals $corner] $offset]
      }
      puts $line
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $buffer $delay]
      }
    }
  }
  lassign $best error buffer delay
  masters $buffer $delay
  utl::info FLW 995 [format "Clock root %s and %s, %.4f ns from the target at the worst corner." $buffer $delay $error]
  return $best
}

# Root designs after routing: the delay cell alone, the buffer alone, or both. A left-out cell is
# bypassed while the designs are timed, and removed with its net once one is chosen.
proc clock_root::root_pins {} {
  variable cells
  set block [ord::get_db_block]
  lassign [lmap name $cells {$block findInst $name}] buffer delay
  set port_net [[$block findBTerm core_clk] getNet]
  set buffer_net [[$buffer findITerm X] getNet]
  set delay_net [[$delay findITerm X] getNet]
  set root ""
  foreach iterm [concat [$delay_net getITerms] [$buffer_net getITerms] [$port_net getITerms]] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] \
          && [[$iterm getInst] getName] ni $cells} {
      set root $iterm
    }
  }
  if {$root eq ""} {
    utl::error FLW 1410 "The clock root cells drive no clock tree buffer."
  }
  list $buffer $delay $port_net $buffer_net $delay_net $root
}

proc clock_root::wire {buffer_master delay_master} {
  set db [ord::get_db]
  lassign [root_pins] buffer delay port_net buffer_net delay_net root
  foreach iterm [list [$buffer findITerm A] [$delay findITerm A] $root] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  if {$buffer_master ne "-"} {
    $buffer swapMaster [$db findMaster $buffer_master]
    [$buffer findITerm A] connect $port_net
  }
  if {$delay_master ne "-"} {
    $delay swapMaster [$db findMaster $delay_master]
    [$delay findITerm A] connect [expr {$buffer_master ne "-" ? $buffer_net : $port_net}]
    $root connect $delay_net
  } else {
    $root connect $buffer_net
  }
}

proc clock_root::power {} {
  variable cells
  set names [lmap name $cells {expr {[[ord::get_db_block] findInst $name] ne "NULL" && \
    [[[[ord::get_db_block] findInst $name] findITerm A] getNet] ne "NULL" ? $name : [continue]}}]
  set total 0.0
  foreach scene [lsearch -all -inline -not -exact [lmap scene [sta::scenes] {$scene name}] typ] {
    with_output_to_variable text [list report_power -scene $scene -instances [get_cells $names] -digits 6]
    set sum 0.0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(clkbuf_root_delay_\d)\s*$} $line -> watts name]} {
        set sum [expr {$sum + $watts}]
      }
    }
    set total [expr {max($total, $sum * 1e3)}]
  }
  return $total
}

# worst slew at the root cells' pins and the tree root's input at the typical corner, where sign-off
# holds clock pins to 150 ps. The loads are the same in both modes, and so are these slews.
proc clock_root::root_slew {} {
  variable cells
  set block [ord::get_db_block]
  set worst 0.0
  foreach name [concat $cells clkbuf_0_core_clk] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach terminal {A X} {
      set iterm [$inst findITerm $terminal]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      with_output_to_variable text [list report_slews -scene typ [get_pins $name/$terminal]]
      if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        utl::error FLW 1413 "No typical slew at $name/$terminal: $text"
      }
      set worst [expr {max($worst, $rise, $fall)}]
    }
  }
  return $worst
}

# Each design is timed at the slow and fast corners against release 1.2's arrivals. A design counts
# only within the insertion window at both, with the root slew at typical under max_slew and the root
# cells drawing no more than the reference design, release 1.4's pair, at the worse of the two. Of those, the design
# furthest inside the window is kept.
proc clock_root::choose_window {targets window_list buffers delays reference max_slew} {
  set window {}
  foreach {corner low high} $window_list {
    dict set window $corner [list $low $high]
  }
  set designs {}
  foreach delay $delays {
    lappend designs [list - $delay]
  }
  foreach buffer $buffers {
    lappend designs [list $buffer -]
    foreach delay $delays {
      lappend designs [list $buffer $delay]
    }
  }
  lassign [root_pins] buffer delay
  set start [list [[$buffer getMaster] getName] [[$delay getMaster] getName]]
  wire {*}$reference
  set budget [power]
  set results {}
  foreach design $designs {
    wire {*}$design
    set arrivals [arrivals]
    set margin 1e9
    set line [format "root %-14s %-22s" {*}$design]
    dict for {corner target} $targets {
      set offset [expr {[dict get $arrivals $corner] - $target}]
      lassign [dict get $window $corner] low high
      set margin [expr {min($margin, $offset - $low, $high - $offset)}]
      append line [format " %s %.4f (%+.4f)" $corner [dict get $arrivals $corner] $offset]
    }
    set watts [power]
    set slew [root_slew]
    append line [format " power %.4f mW, typical root slew %.3f ns, window margin %+.4f" $watts $slew $margin]
    set counts [expr {$margin >= 0 && $slew <= $max_slew && $watts <= $budget + 1e-6}]
    puts "$line[expr {$counts ? {} : {, out}}]"
    lappend results [list $counts $margin $watts $design $line]
  }
  set ranked [lsort -command {apply {{a b} {
    foreach index {0 1} {
      if {[lindex $a $index] != [lindex $b $index]} {
        return [expr {[lindex $a $index] > [lindex $b $index] ? -1 : 1}]
      }
    }
    expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2]}
  }}} $results]
  lassign [lindex $ranked 0] counts margin watts design
  wire {*}$design
  remove_unused
  if {!$counts} {
    utl::warn FLW 1411 "No root design meets the insertion window, slew and power together; the nearest is kept."
  }
  utl::info FLW 1412 [format "Clock root %s, window margin %+.4f ns, %.4f mW against %s at %.4f mW; the tree stage put in %s." \
    [join $design " + "] $margin $watts [join $reference " + "] $budget [join $start " + "]]
  list $design $margin $watts $counts [lmap result $results {lindex $result 4}]
}

proc clock_root::remove_unused {} {
  variable cells
  set block [ord::get_db_block]
  foreach name $cells {
    set inst [$block findInst $name]
    if {[[$inst findITerm A] getNet] ne "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
