# Scan chains through the top's own flops, by location after global placement. The top's flops sit on
# the return path, between u_part3's scan return and the scan_out port, so every partition input keeps
# its RTL connection and the equivalence checks compare the partitions' pins unchanged.

# Spare cells first, so that their flops join the chains
source $::env(SPARE_CELLS_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 8
set column_width [expr {40.0 * $dbu}]
set east_partition [$block findInst u_part3]

# flops by clock
set domains {core_clk {} ring_clk {}}
set clocked {}
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict lappend domains $clock $inst
      dict set clocked [$inst getName] $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $clocked [$inst getName]]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked by neither core_clk nor ring_clk."
  }
}

# chain order: west to east in columns, snaking up and down
proc chain_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set sense [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $sense $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Core flops in eight horizontal stripes, highest first, whose counts differ by one at most
set by_height [lmap entry [lsort -integer -decreasing -index 0 [lmap inst [dict get $domains core_clk] {
  list [lindex [$inst getLocation] 1] $inst
}]] {lindex $entry 1}]
set chains {}
set first 0
for {set stripe 1} {$stripe <= $core_chains} {incr stripe} {
  set next [expr {$stripe * [llength $by_height] / $core_chains}]
  lappend chains [chain_order [lrange $by_height $first [expr {$next - 1}]] $column_width]
  set first $next
}
lappend chains [chain_order [dict get $domains ring_clk] $column_width]

# output net of a port's buffer
proc port_buffer_net {block name} {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [$buffer isDoNotTouch]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  utl::error FLW 931 "Port $name has no port buffer."
}

# buffer that drives an output port
proc port_output_buffer {block name} {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 936 "Port $name has no port buffer."
}

# The scan enables join the net behind the port buffer. Placement repair then builds the buffer tree
# under the fanout limit. The top's clock gates take scan_en too, so repair may already have put
# buffers or pairs of inverters between the port buffer and u_part3's scan_en.
set scan_enable [port_buffer_net $block scan_en]
set driver [[$east_partition findITerm scan_en] getNet]
set inverted 0
while {$driver ne "NULL" && [$driver getId] != [$scan_enable getId]} {
  set source ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    break
  }
  set cell [get_lib_cells -of_objects [get_cells [$source getName]]]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    break
  }
  set inverted [expr {$inverted ^ [get_property $cell is_inverter]}]
  set driver [[$source findITerm A] getNet]
}
if {$driver eq "NULL" || [$driver getId] != [$scan_enable getId] || $inverted} {
  utl::error FLW 932 "u_part3/scan_en is not driven by the scan_en port buffer."
}

set chain 0
foreach flops $chains {
  if {[llength $flops] == 0} {
    utl::error FLW 933 "Scan chain $chain has no flops."
  }

  # The crossings check fails a chain that ends on a synchronizer's first stage, so the nearest
  # other flop takes the end. Spare flops keep off both ends too, since their gates stay closed in
  # mode func and would leave the chain's ends there untimed.
  set first 0
  while {$first < [llength $flops] - 1 && [string match spare_* [[lindex $flops $first] getName]]} {
    incr first
  }
  set flops [concat [list [lindex $flops $first]] [lreplace $flops $first $first]]
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [regexp {^spare_|stage1} [[lindex $flops $last] getName]]} {
    incr last -1
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  # u_part3's scan return, the top's flops, then the scan_out port buffer
  set previous [[$east_partition findITerm "scan_ret_out\[$chain\]"] getNet]
  set port_buffer [port_output_buffer $block "scan_out\[$chain\]"]
  set buffer_input [$port_buffer findITerm A]
  if {[$buffer_input getNet] eq "NULL" || [[$buffer_input getNet] getId] != [$previous getId]} {
    utl::error FLW 934 "scan_out\[$chain\] is not driven from u_part3/scan_ret_out\[$chain\] through its port buffer."
  }
  $port_buffer setDoNotTouch 0
  $buffer_input disconnect
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $output connect $previous
    }
  }
  $buffer_input connect $previous
  $port_buffer setDoNotTouch 1

  utl::info FLW 935 "Scan chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
  incr chain
}
