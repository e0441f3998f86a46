# Clock root delay of the partition: mean core_clk arrival at the registers, and the root cells
namespace eval clock_root {
  variable cells {clkbuf_root_delay_0 clkbuf_root_delay_1}
}

# Mean arrival of the core_clk registers in ns at each corner, spare flops left out, since they hang
# on the spare branch outside the tree's balance
proc clock_root::arrivals {} {
  set clock [lindex [get_clocks core_clk] 0]
  set head "(core_clk ^) r "
  set means {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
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
