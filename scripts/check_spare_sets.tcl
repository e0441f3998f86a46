# Floorplan, spare set and scan chain targets of the partition, from its DEF and flow settings
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# flow settings, later files overriding earlier ones
set settings {}
foreach config_file $::env(PART_CONFIG) {
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*[?:]?=\s*([^$]*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}
foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "setting $name is not $expected"
  }
}
if {![dict exists $settings PART_MACRO_HALO]} {
  fail "no PART_MACRO_HALO in $::env(PART_CONFIG)"
  set halo 2
} else {
  set halo [dict get $settings PART_MACRO_HALO]
}
if {$halo < 2} {
  fail "macro halo of $halo um is under 2 um"
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(PART_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  expr {$value / double($::dbu)}
}
set core [$block getCoreArea]

# Utilization is printed, not judged. Its window of 55 to 60 % holds for the placed DEF, and the
# tree, the spare branch and the repair add cells after it.
set cell_area 0
set spare_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f %%, of which spare cells %.2f %% (%.0f um2)" $utilization \
  [expr {100.0 * $spare_area / $core_area}] $spare_area]

# The placed partition holds the specification's 56 % with the spare sets and the placement repair
# on top, and leaves room for the clock tree and the hold repair under the placement density.
set stage [expr {[info exists ::env(PART_STAGE)] ? $::env(PART_STAGE) : "final"}]
if {$stage ni {place final}} {
  fail "stage $stage is neither place nor final"
}
if {$stage eq "place" && ($utilization < 56.0 || $utilization > 62.0)} {
  fail [format "utilization %.1f %% lies outside 56 to 62 %% at placement" $utilization]
}

# macros
if {[llength $macros] != 4} {
  fail "[llength $macros] macros in place of 4"
}
set columns {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^u_blk([01])[./]} $name -> column]} {
    fail "macro $name belongs to no block"
    continue
  }
  switch -glob $master {
    RM_IHPSG13_1P_512x64_* {set kind flood; set orientation R0}
    RM_IHPSG13_1P_64x64_* {set kind table; set orientation MX}
    default {fail "unexpected macro $master"; continue}
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$kind map $name is [$inst getOrient], not $orientation"
  }
  dict set columns $column $kind [$inst getBBox]
}
foreach column {0 1} {
  if {![dict exists $columns $column flood] || ![dict exists $columns $column table]} {
    fail "column $column lacks a flood map or a table"
    continue
  }
  set flood [dict get $columns $column flood]
  set table [dict get $columns $column table]
  set gap [um [expr {[$table yMin] - [$flood yMax]}]]
  if {[$table xMin] != [$flood xMin] || $gap < 1.8 || $gap > 6.0} {
    fail "table of column $column does not sit on its flood map"
  }
}
if {[dict exists $columns 0 flood] && [dict exists $columns 1 flood]
    && [[dict get $columns 0 flood] xMax] >= [[dict get $columns 1 flood] xMin]} {
  fail "block 0 is not the west column"
}

# macro keep-outs
set intruders {}
set margin [expr {round($halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $margin && [$box xMin] < [$keep_out xMax] + $margin
        && [$box yMax] > [$keep_out yMin] - $margin && [$box yMin] < [$keep_out yMax] + $margin} {
      lappend intruders [$inst getName]
    }
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] cells lie within the $halo um halo of a macro, first [lindex $intruders 0]"
}

# pins: edge, layer and the abutment pairs
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                   [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {block x y} {
  set die [$block getDieArea]
  if {$x <= [$die xMin] + 1000} {return west}
  if {$x >= [$die xMax] - 1000} {return east}
  if {$y <= [$die yMin] + 1000} {return south}
  if {$y >= [$die yMax] - 1000} {return north}
  return inside
}
set partners {
  core_clk core_clk_fwd core_clk_slot core_clk_slot_fwd ring_clk ring_clk_fwd
  core_rst_n core_rst_n_fwd ring_rst_n ring_rst_n_fwd test_mode test_mode_fwd scan_en scan_en_fwd
  part_id part_id_fwd lane_out_valid lane_in_valid lane_out_data lane_in_data credit_in credit_fwd
  ring_in_data ring_fwd_data ring_in_frame ring_fwd_frame ring_ret_out_data ring_ret_in_data
  ring_ret_out_frame ring_ret_in_frame scan_in scan_fwd_out scan_ret_out scan_ret_in
}
set east_names [dict keys $partners]
set west_names [dict values $partners]
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name is not placed"
    continue
  }
  lassign $place x y layer
  set side [edge_of $block $x $y]
  regexp {^([^\[]+)} $name -> base
  dict set pins $name $place
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "pin $name is on $layer"
  }
  if {[regexp {^blk([01])_} $name -> column]} {
    if {$side ne "south"} {
      fail "block pin $name is on the $side edge"
    } elseif {[dict exists $columns $column flood]} {
      set flood [dict get $columns $column flood]
      if {$x < [$flood xMin] || $x > [$flood xMax]} {
        fail "block pin $name is not under column $column"
      }
    }
  } elseif {$base in $east_names} {
    if {$side ne "east"} {
      fail "pin $name is on the $side edge, not east"
    }
  } elseif {$base in $west_names} {
    if {$side ne "west"} {
      fail "pin $name is on the $side edge, not west"
    }
  } else {
    fail "pin $name has no planned edge"
  }
}
set paired 0
dict for {name place} $pins {
  regexp {^([^\[]+)(.*)$} $name -> base index
  if {![dict exists $partners $base]} {
    continue
  }
  set partner "[dict get $partners $base]$index"
  if {![dict exists $pins $partner]} {
    continue
  }
  lassign $place x y layer
  lassign [dict get $pins $partner] partner_x partner_y partner_layer
  if {$y != $partner_y || $layer ne $partner_layer} {
    fail "$partner is not at the height and layer of $name"
  }
  incr paired
}
puts "abutment pairs $paired"
if {$paired < 200} {
  fail "only $paired abutment pairs"
}

foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [pin_place $bterm] eq "" || [lindex [pin_place $bterm] 2] ne "TopMetal1"} {
    fail "supply pin $net is not on TopMetal1"
  }
}

# netlist walks
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}
# Goes back through buffers, inverters and delay cells to an input port or another cell's output.
proc source_of {net} {
  for {set hops 0} {$hops < 200} {incr hops} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterm [input_port_of $net]
      return [expr {$bterm eq "NULL" ? "" : $bterm}]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc is_port {object} {
  expr {$object ne "" && [catch {$object getInst}]}
}
proc port_behind {iterm} {
  set source [source_of [$iterm getNet]]
  expr {[is_port $source] ? [$source getName] : ""}
}
# clock port behind a clock pin, through buffers and clock gates
proc clock_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set gates 0} {$gates < 20} {incr gates} {
    set source [source_of $net]
    if {$source eq ""} {
      return ""
    }
    if {[is_port $source]} {
      return [$source getName]
    }
    set gate [$source getInst]
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# scan flops and clock gates, their enables, and the chains from scan_fwd_out back to scan_in
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    fail "flop [$inst getName] ($master) has no scan"
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    dict set flops [$inst getName] 0
  }
  if {[regexp {^sg13g2_(sdf|slgcp)} $master] && [port_behind [$inst findITerm SCE]] ne "scan_en"} {
    fail "scan enable of [$inst getName] does not come from scan_en"
  }
}
set lockup_master sg13g2_dllrq_1
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "core_clk" : "ring_clk"}]
  set out [$block findBTerm "scan_fwd_out\[$chain\]"]
  set source [expr {$out eq "NULL" ? "" : [source_of [$out getNet]]}]
  set elements {}
  while {$source ne "" && ![is_port $source]} {
    set inst [$source getInst]
    set name [$inst getName]
    if {[string match scan_lockup_* $name] && [[$inst getMaster] getName] eq $lockup_master} {
      set data_pin D
      set clock_pin GATE_N
    } elseif {[dict exists $flops $name]} {
      set data_pin SCD
      set clock_pin CLK
    } else {
      fail "chain $chain passes $name, which is neither a scan flop nor a lockup latch"
      break
    }
    if {[info exists chain_of($name)]} {
      fail "chain $chain passes $name twice"
      break
    }
    set chain_of($name) $chain
    if {$data_pin eq "SCD"} {
      dict set flops $name 1
    }
    if {[clock_of $inst $clock_pin] ne $clock} {
      fail "chain $chain holds $name, which is not on $clock"
    }
    set elements [linsert $elements 0 $name]
    set source [source_of [[$inst findITerm $data_pin] getNet]]
  }
  if {$source eq "" || ![is_port $source] || [$source getName] ne "scan_in\[$chain\]"} {
    fail "chain $chain does not start at scan_in\[$chain\]"
  }
  set first [lindex $elements 0]
  set last [lindex $elements end]
  if {[string match *stage1* $last]} {
    fail "chain $chain ends on synchronizer stage $last"
  }
  foreach {end name} [list first $first last $last] {
    if {[regexp {^(spare_\d+_flop_|scan_lockup_)} $name]} {
      fail "the $end element of chain $chain is $name, not a design flop"
    }
  }
  dict set chains $chain $elements
  set latches [llength [lsearch -all $elements scan_lockup_*]]
  puts "chain $chain on $clock: [expr {[llength $elements] - $latches}] flops, $latches lockup latches"
}
set unchained [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, first [lindex $unchained 0]"
}

# Spare sets, each with the release 1.2 mix (Kernite-SDF partition floorplan, section Spare cells), its
# ties, set buffer, lockup latch, clock path and chain run. 21 sets are on core_clk behind the spare
# branch, and the one near the ring node is on ring_clk.
set planned_core_sets 21
set planned_ring_sets 1
set planned_distance 300.0
set sets_per_chain 3
set mix [dict create {*}{
  sg13g2_inv_1 4 sg13g2_inv_4 2 sg13g2_buf_2 2 sg13g2_buf_4 2 sg13g2_dlygate4sd3_1 2
  sg13g2_nand2_1 6 sg13g2_nand2_2 2 sg13g2_nor2_1 6 sg13g2_nor2_2 2 sg13g2_a22oi_1 2
  sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_xnor2_1 2 sg13g2_xor2_1 2 sg13g2_mux2_1 2
  sg13g2_sdfrbpq_1 8 sg13g2_slgcp_1 1
}]
set set_buffer_master sg13g2_buf_4
set flops_per_set 8

# A pin is tied low when a tie-lo cell of at most eight loads drives its net.
proc tied_low {iterm} {
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  expr {[[[$driver getInst] getMaster] getName] eq "sg13g2_tielo" && [llength [$net getITerms]] <= 9}
}

# the spare branch gate, beside the core_clk pin, built after the clock tree
set branch [$block findInst clock_gate_spare_branch]
if {$stage eq "place"} {
  puts "spare branch: built after the clock tree, so the set gates must sit on their clock ports"
} elseif {$branch eq "NULL"} {
  fail "no clock_gate_spare_branch"
} else {
  if {[[$branch getMaster] getName] ne "sg13g2_slgcp_1"} {
    fail "clock_gate_spare_branch is [[$branch getMaster] getName], not sg13g2_slgcp_1"
  }
  set branch_clock [[$branch findITerm CLK] getNet]
  if {$branch_clock eq "NULL" || [$block findBTerm core_clk] ni [$branch_clock getBTerms]} {
    fail "clock_gate_spare_branch does not take CLK from the core_clk port net"
  }
  foreach pin {GATE SCE} {
    if {[port_behind [$branch findITerm $pin]] ne "scan_en"} {
      fail "clock_gate_spare_branch does not take scan_en on $pin"
    }
  }
}

# Before the tree, a set gate sits on the port net of its clock.
proc on_port {gate clock} {
  set net [[$gate findITerm CLK] getNet]
  if {$net ne "NULL" && [[ord::get_db_block] findBTerm $clock] in [$net getBTerms]} {
    return ""
  }
  return "is not on the $clock port net"
}

# Core set gates hang behind the branch gate through buffers alone.
proc behind_branch {gate} {
  set net [[$gate findITerm CLK] getNet]
  set buffers 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "no driver on [expr {$net eq "NULL" ? "its CLK" : [$net getName]}]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq "clock_gate_spare_branch" && [[$driver getMTerm] getName] eq "GCLK"} {
      return ""
    }
    if {![string match sg13g2_buf_* $master] || [incr buffers] > 50} {
      return "[$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
}
# The ring set gate sits on a net of the ring_clk tree, behind at least one tree cell and with the
# clock's own sense.
proc on_ring_tree {gate} {
  set net [[$gate findITerm CLK] getNet]
  set cells 0
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set port [expr {$net eq "NULL" ? "NULL" : [input_port_of $net]}]
      if {$port eq "NULL" || [$port getName] ne "ring_clk"} {
        return "it does not reach ring_clk"
      }
      if {$cells == 0} {
        return "it is on the ring_clk port net"
      }
      return [expr {$inverted ? "its clock is inverted" : ""}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return "it passes [$inst getName] ($master)"
    }
    if {[incr cells] > 50} {
      return "its tree is too deep"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set spare_sets {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(gate|flop|clock_gate)(_\d+)?$} [$inst getName] -> index]} {
    dict lappend spare_sets $index $inst
  }
}
set complete {}
set core_sets 0
set ring_sets 0
set sets_on_chain {}
foreach index [lsort -integer [dict keys $spare_sets]] {
  set members [dict get $spare_sets $index]
  set counts {}
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
  }
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $mix]} {
    fail "spare set $index holds [lsort -stride 2 $counts], not the planned mix"
    continue
  }
  set whole 1
  set gate [$block findInst spare_${index}_clock_gate]
  set gated [[$gate findITerm GCLK] getNet]
  foreach pin {GATE SCE} {
    if {[port_behind [$gate findITerm $pin]] ne "scan_en"} {
      fail "spare clock gate [$gate getName] does not take scan_en on $pin"
      set whole 0
    }
  }

  # clock of the set
  set clock [clock_of $gate CLK]
  if {$clock eq "ring_clk"} {
    incr ring_sets
    if {$stage eq "place"} {
      set fault [on_port $gate ring_clk]
    } elseif {[set fault [on_ring_tree $gate]] ne ""} {
      set fault "is not on a ring_clk tree net: $fault"
    }
    if {$fault ne ""} {
      fail "ring set gate [$gate getName] $fault"
      set whole 0
    }
  } else {
    incr core_sets
    set clock core_clk
    if {$stage eq "place"} {
      set fault [on_port $gate core_clk]
    } elseif {[set fault [behind_branch $gate]] ne ""} {
      set fault "does not take CLK from clock_gate_spare_branch through buffers: $fault"
    }
    if {$fault ne ""} {
      fail "spare clock gate [$gate getName] $fault"
      set whole 0
    }
  }

  # set buffer and lockup latch, which count with the clock tree
  set buffer [$block findInst clkbuf_spare_$index]
  if {$buffer eq "NULL"} {
    fail "spare set $index has no set buffer clkbuf_spare_$index"
    set whole 0
  } elseif {[[$buffer getMaster] getName] ne $set_buffer_master} {
    fail "set buffer clkbuf_spare_$index is [[$buffer getMaster] getName], not $set_buffer_master"
    set whole 0
  } elseif {$gated eq "NULL" || [[$buffer findITerm A] getNet] ne $gated} {
    fail "set buffer clkbuf_spare_$index does not take spare_${index}_gclk from [$gate getName]"
    set whole 0
  }
  set lockup [$block findInst scan_lockup_$index]
  if {$lockup eq "NULL" || [[$lockup getMaster] getName] ne $lockup_master} {
    fail "spare set $index has no lockup latch scan_lockup_$index ($lockup_master)"
    set whole 0
    set lockup NULL
  } else {
    if {$gated eq "NULL" || [[$lockup findITerm GATE_N] getNet] ne $gated} {
      fail "GATE_N of scan_lockup_$index is not on the gated clock of [$gate getName]"
      set whole 0
    }
    set reset [driver_of [[$lockup findITerm RESET_B] getNet]]
    if {$reset eq "NULL" || [[[$reset getInst] getMaster] getName] ne "sg13g2_tiehi"} {
      fail "RESET_B of scan_lockup_$index is not tied high"
      set whole 0
    }
  }

  # flops, gates and their ties
  set run {}
  foreach inst $members {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$inst eq $gate} {
      continue
    }
    if {[string match *_flop_* $name]} {
      set driver [driver_of [[$inst findITerm CLK] getNet]]
      if {$buffer eq "NULL" || $driver eq "NULL" || [$driver getInst] ne $buffer} {
        fail "spare flop $name is not clocked by clkbuf_spare_$index"
        set whole 0
      }
      if {![tied_low [$inst findITerm D]]} {
        fail "spare flop $name has its D input not tied low"
        set whole 0
      }
      if {[port_behind [$inst findITerm RESET_B]] ne "scan_en"} {
        fail "spare flop $name is not held in reset by scan_en"
        set whole 0
      }
      lappend run $name
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tied_low $iterm]} {
        fail "spare gate $name ($master) input [[$iterm getMTerm] getName] is not tied low"
        set whole 0
      }
    }
  }

  # The set's flops are one run on a chain of the set's clock, entered from a design flop and
  # left through the lockup latch to the next element's SCD.
  set chain_range [expr {$clock eq "ring_clk" ? {8 8} : {0 7}}]
  set chain ""
  foreach name $run {
    if {![info exists chain_of($name)]} {
      fail "spare flop $name is on no chain"
      set whole 0
    } elseif {$chain_of($name) < [lindex $chain_range 0] || $chain_of($name) > [lindex $chain_range 1]} {
      fail "spare flop $name is on chain $chain_of($name), not a $clock chain"
      set whole 0
    } elseif {$chain eq ""} {
      set chain $chain_of($name)
    } elseif {$chain_of($name) != $chain} {
      fail "spare flop $name is on chain $chain_of($name), away from its set on chain $chain"
      set whole 0
    }
  }
  if {$lockup ne "NULL" && ![info exists chain_of(scan_lockup_$index)]} {
    fail "scan_lockup_$index is on no chain"
    set whole 0
  }
  if {$whole} {
    set elements [dict get $chains $chain]
    set positions [lsort -integer [lmap name $run {lsearch -exact $elements $name}]]
    set start [lindex $positions 0]
    set expected {}
    for {set offset 0} {$offset < $flops_per_set} {incr offset} {
      lappend expected [expr {$start + $offset}]
    }
    set exit [lindex $elements [expr {$start + $flops_per_set}]]
    if {[llength $run] != $flops_per_set || $positions ne $expected || $exit ne "scan_lockup_$index"} {
      fail "spare set $index is not one run of $flops_per_set flops ending in scan_lockup_$index on chain $chain"
      set whole 0
    } else {
      dict lappend sets_on_chain $chain $index
      set entry [expr {$start > 0 ? [lindex $elements [expr {$start - 1}]] : "scan_in"}]
      set next [lindex $elements [expr {$start + $flops_per_set + 1}]]
      if {$next eq ""} {
        set next scan_fwd_out
      }
      puts "spare set $index on chain $chain: entered from $entry at [lindex $elements $start], left to $next"
      if {$entry eq "scan_in" || [regexp {^(spare_\d+_flop_|scan_lockup_)} $entry]} {
        fail "spare set $index on chain $chain does not follow a design flop ($entry)"
        set whole 0
      }
      if {$next eq "scan_fwd_out"} {
        fail "scan_lockup_$index ends chain $chain"
        set whole 0
      }
    }
  }
  if {$whole} {
    lappend complete $index
  }
}
foreach chain [lsort -integer [dict keys $sets_on_chain]] {
  set indices [dict get $sets_on_chain $chain]
  puts "chain $chain: spare sets [join $indices {, }]"
  if {$chain < 8 && [llength $indices] > $sets_per_chain} {
    fail "chain $chain holds [llength $indices] spare sets, over $sets_per_chain"
  }
}
puts "spare sets: [dict size $spare_sets], $core_sets on core_clk and $ring_sets on ring_clk, [llength $complete] complete"
if {$core_sets != $planned_core_sets || $ring_sets != $planned_ring_sets} {
  fail "$core_sets core_clk and $ring_sets ring_clk spare sets, not $planned_core_sets and $planned_ring_sets"
}
if {[llength $complete] != $planned_core_sets + $planned_ring_sets} {
  fail "[llength $complete] complete spare sets, not [expr {$planned_core_sets + $planned_ring_sets}]"
}

# Coverage: Manhattan distance from each site centre of every row, gap rows included, to the farthest
# cell of the nearest complete set. Along a row a set's distance is max(x + a, b - x), so the worst
# site lies at a row end or next to a point where one set's rising edge meets another's falling edge.
set coverage [expr {[llength $complete] ? 0 : 1e12}]
set worst_site {0 0}
set sites 0
foreach row [expr {[llength $complete] ? [$block getRows] : {}}] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set count [expr {[$box dx] / $site}]
  incr sites $count
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges {}
  foreach index $complete {
    set a -1e12
    set b -1e12
    foreach inst [dict get $spare_sets $index] {
      set cell [$inst getBBox]
      set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set cell_dy [expr {abs($y - ([$cell yMin] + [$cell yMax]) / 2)}]
      set a [expr {max($a, $cell_dy - $cell_x)}]
      set b [expr {max($b, $cell_dy + $cell_x)}]
    }
    lappend edges [list $a $b]
  }
  set candidates [list 0 [expr {$count - 1}]]
  foreach rise $edges {
    foreach fall $edges {
      set k [expr {int(floor((([lindex $fall 1] - [lindex $rise 0]) / 2.0 - [$box xMin]) / $site - 0.5))}]
      lappend candidates [expr {max(0, min($count - 1, $k))}] [expr {max(0, min($count - 1, $k + 1))}]
    }
  }
  foreach k [lsort -unique -integer $candidates] {
    set x [expr {[$box xMin] + ($k + 0.5) * $site}]
    set nearest [tcl::mathfunc::min {*}[lmap edge $edges {
      expr {max($x + [lindex $edge 0], [lindex $edge 1] - $x)}
    }]]
    if {$nearest > $coverage} {
      set coverage $nearest
      set worst_site [list $x $y]
    }
  }
}
puts [format "spare coverage %.1f um over %d sites of all rows, worst site at (%.2f, %.2f) um" [um $coverage] $sites \
  [um [lindex $worst_site 0]] [um [lindex $worst_site 1]]]
if {[um $coverage] > $planned_distance} {
  fail [format "spare coverage %.1f um lies over %.0f um" [um $coverage] $planned_distance]
}

if {[llength $failures] > 0} {
  puts "check_spare_sets: [llength $failures] failures"
  exit 1
}
puts "check_spare_sets: all targets met"
