# Holds a placed sdf_part (DEF) and its flow settings to the floorplan and scan targets.
# Inputs: PART_DEF, PART_CONFIG (the flow's config.mk) and PLATFORM_DIR.
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# flow settings, from the plain assignments of the config file
set settings {}
set config [open $::env(PART_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*([^$]*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "setting $name is not $expected"
  }
}
set halo [dict get $settings PART_MACRO_HALO]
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
set die [$block getDieArea]

# utilization: cells and macros over the core, 56 % at the floorplan, with room for placement repair
# and the spare cells. Fill and decap cells (both CORE SPACER in the kit) count as empty sites.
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
if {$utilization < 55.0 || $utilization > 60.0} {
  fail [format "utilization %.1f %% lies outside 55 to 60 %%" $utilization]
}

# macros: a flood map R0 with a table MX on top of it in each column, block 0 west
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
  if {[$table xMin] != [$flood xMin] || [um [expr {[$table yMin] - [$flood yMax]}]] < 0
      || [um [expr {[$table yMin] - [$flood yMax]}]] < 1.8
      || [um [expr {[$table yMin] - [$flood yMax]}]] > 6.0} {
    fail "table of column $column does not sit on its flood map"
  }
}
if {[dict exists $columns 0 flood] && [dict exists $columns 1 flood]
    && [[dict get $columns 0 flood] xMax] >= [[dict get $columns 1 flood] xMin]} {
  fail "block 0 is not the west column"
}

# keep-outs: no standard cell within the halo of a macro
set intruders 0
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
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells lie within the $halo um halo of a macro"
}

# pins: side, layer and, for abutment pairs, the same height on both edges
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
  set place [pin_place $bterm]
  if {$place eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      fail "pin $name is not placed"
    }
    continue
  }
  lassign $place x y layer
  set side [edge_of $block $x $y]
  regexp {^([^\[]+)} $name -> base
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins $name [list $x $y $layer]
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

# supply pins on TopMetal1
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [pin_place $bterm] eq "" || [lindex [pin_place $bterm] 2] ne "TopMetal1"} {
    fail "supply pin $net is not on TopMetal1"
  }
}

# scan: every flop a scan flop, nine chains from scan_in to scan_fwd_out, scan_en on every SCE
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Follows a net back through buffers and inverters to a port or to another cell's output.
proc source_of {net} {
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
      return [lindex $bterms 0]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set source [source_of $net]
    if {$source eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $source] || [catch {$source getInst}]} {
      return [$source getName]
    }
    set inst [$source getInst]
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm CLK] getNet]
  }
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    fail "flop [$inst getName] ($master) has no scan"
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    dict set flops [$inst getName] 0
    set enable [source_of [[$inst findITerm SCE] getNet]]
    if {$enable eq "" || [catch {$enable getInst}] == 0 || [$enable getName] ne "scan_en"} {
      fail "scan enable of [$inst getName] does not come from scan_en"
    }
  }
}
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "core_clk" : "ring_clk"}]
  set out [$block findBTerm "scan_fwd_out\[$chain\]"]
  set source [source_of [$out getNet]]
  set length 0
  set last ""
  while {$source ne "" && [catch {$source getInst}] == 0} {
    set flop [$source getInst]
    set name [$flop getName]
    if {![dict exists $flops $name]} {
      fail "chain $chain passes [$flop getName], which is no scan flop"
      break
    }
    if {[dict get $flops $name]} {
      fail "chain $chain passes $name twice"
      break
    }
    dict set flops $name 1
    set chain_of($name) $chain
    if {$last eq ""} {
      set last $name
    }
    if {[clock_of $flop] ne $clock} {
      fail "chain $chain holds $name, which is not on $clock"
    }
    incr length
    set source [source_of [[$flop findITerm SCD] getNet]]
  }
  if {$source eq "" || [$source getName] ne "scan_in\[$chain\]"} {
    fail "chain $chain does not start at scan_in\[$chain\]"
  }
  if {[string match *stage1* $last]} {
    fail "chain $chain ends on synchronizer stage $last"
  }
  puts "chain $chain: $length flops on $clock"
}
set unchained [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}

# Spare sets of the floorplan document (section Spare cells): the mix of each set, its ties, its
# clock gate, resets and chains, and the distance from every site of the bands to the nearest
# complete set
set planned_sets 18
set planned_distance 300.0
set mix {
  sg13g2_inv_1 4 sg13g2_inv_4 2 sg13g2_buf_2 2 sg13g2_buf_4 2 sg13g2_dlygate4sd3_1 2
  sg13g2_nand2_1 6 sg13g2_nand2_2 2 sg13g2_nor2_1 6 sg13g2_nor2_2 2 sg13g2_a22oi_1 2
  sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_xnor2_1 2 sg13g2_xor2_1 2 sg13g2_mux2_1 2
  sg13g2_sdfrbpq_1 8 sg13g2_slgcp_1 1
}
set mix [dict create {*}$mix]

# A pin is tied low when a tie-lo cell of at most eight loads drives its net.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
    return 0
  }
  set master [[[driver_of $net] getInst] getMaster]
  expr {[$master getName] eq "sg13g2_tielo" && [llength [$net getITerms]] <= 9}
}
# input port that drives a pin through buffers, or empty
proc port_behind {iterm} {
  set source [source_of [$iterm getNet]]
  if {$source eq "" || [catch {$source getInst}] == 0} {
    return ""
  }
  $source getName
}

set spare_sets {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(gate|flop|clock_gate)(_\d+)?$} [$inst getName] -> index kind]} {
    dict lappend spare_sets $index $inst
  }
}
set complete {}
dict for {index members} $spare_sets {
  set counts {}
  set clock_gates {}
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    if {[string match *_clock_gate [$inst getName]]} {
      lappend clock_gates $inst
    }
  }
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $mix]} {
    fail "spare set $index holds [lsort -stride 2 $counts], not the planned mix"
    continue
  }
  set whole 1
  set gate [lindex $clock_gates 0]
  foreach {pin port} {GATE scan_en SCE scan_en CLK core_clk} {
    if {[port_behind [$gate findITerm $pin]] ne $port} {
      fail "spare clock gate [$gate getName] does not take $port on $pin"
      set whole 0
    }
  }
  foreach inst $members {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$inst eq $gate} {
      continue
    }
    if {[string match *_flop_* $name]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [driver_of $clock_net] eq "NULL" || [[driver_of $clock_net] getInst] ne $gate} {
        fail "spare flop $name is not clocked by [$gate getName]"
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
      if {![info exists chain_of($name)] || $chain_of($name) >= 8} {
        fail "spare flop $name is on no core_clk chain"
        set whole 0
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tied_low $iterm]} {
        fail "spare gate $name ($master) input [[$iterm getMTerm] getName] is not tied low"
        set whole 0
      }
    }
  }
  if {$whole} {
    lappend complete $index
  }
}
puts "spare sets: [dict size $spare_sets], [llength $complete] complete"
if {[llength $complete] != $planned_sets} {
  fail "[llength $complete] complete spare sets, not $planned_sets"
}

# Coverage: Manhattan distance from each site centre of the bands to the farthest cell of the nearest
# complete set. Along a row a set's distance is max(x + a, b - x), so the worst site lies at a row
# end or next to a point where one set's rising edge meets another's falling edge.
set stack_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set stack_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set coverage [expr {[llength $complete] ? 0 : 1e12}]
set band_sites 0
foreach row [expr {[llength $complete] ? [$block getRows] : {}}] {
  set box [$row getBBox]
  if {[$box yMax] > $stack_bottom && [$box yMin] < $stack_top} {
    continue
  }
  set site [[$row getSite] getWidth]
  set count [expr {[$box dx] / $site}]
  incr band_sites $count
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
    set coverage [expr {max($coverage, $nearest)}]
  }
}
puts [format "spare coverage %.1f um over %d sites of the bands" [um $coverage] $band_sites]
if {[um $coverage] > $planned_distance} {
  fail [format "spare coverage %.1f um lies over %.0f um" [um $coverage] $planned_distance]
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all targets met"
