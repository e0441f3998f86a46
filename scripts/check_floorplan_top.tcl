# Floorplan and scan targets of the placed sdf_top. Inputs: TOP_DEF, TOP_CONFIG, TOP_FLOW_DIR, PART_LEF, PLATFORM_DIR.
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# flow settings, from the plain assignments of the config file
set settings {}
set config [open $::env(TOP_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*([^$]*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal1} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "setting $name is not $expected"
  }
}
if {![dict exists $settings TOP_REGION_WIDTH]} {
  fail "setting TOP_REGION_WIDTH is missing"
  exit 1
}
source $::env(TOP_FLOW_DIR)/outline.tcl
set outline [top_outline $::env(PART_LEF) [dict get $settings TOP_REGION_WIDTH]]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PART_LEF)
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  expr {$value / double($::dbu)}
}
proc dbu {value} {
  expr {round($value * $::dbu)}
}
proc overlaps {box x_min y_min x_max y_max} {
  expr {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max}
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [dbu [dict get $outline die_x]]
    || [$die yMax] != [dbu [dict get $outline die_y]]} {
  fail [format "die is %.2f x %.2f um, not the planned %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    [dict get $outline die_x] [dict get $outline die_y]]
}
puts [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# partitions: sdf_part, R0 and fixed, at the columns of the outline
set part_y [dbu [dict get $outline part_y]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![regexp {^u_part[0-3]$} [$inst getName]]} {
    fail "block [$inst getName] ([[$inst getMaster] getName]) is no planned partition"
  }
}
set partitions {}
foreach index {0 1 2 3} x [dict get $outline part_x] {
  set name u_part$index
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "partition $name is missing"
    continue
  }
  lappend partitions $inst
  if {[[$inst getMaster] getName] ne "sdf_part"} {
    fail "$name is a [[$inst getMaster] getName], not an sdf_part"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "$name is [$inst getOrient], not R0"
  }
  if {![$inst isFixed]} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != [dbu $x] || $inst_y != $part_y} {
    fail [format "%s is at (%.2f, %.2f), not at the planned (%.2f, %.2f)" $name [um $inst_x] [um $inst_y] \
      $x [dict get $outline part_y]]
  }
  if {[[$inst getBBox] yMax] != [$die yMax]} {
    fail "$name does not reach the north die edge"
  }
}
if {[llength $partitions] != 4} {
  puts "check_floorplan_top: [llength $failures] failures"
  exit 1
}
set part_west [[[lindex $partitions 0] getBBox] xMin]
set part_east [[[lindex $partitions end] getBBox] xMax]

# rows: one south row under the partitions, the rest in the west strip and the top region
set core_y [dbu [dict get $outline core_y]]
set core_top [dbu [dict get $outline core_top]]
set south_rows {}
set strip_rows 0
set region_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [$row getName]
  if {[$box yMin] < $core_y || [$box yMax] > $core_top || [$box yMin] % [$box dy] != 0
      || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
    fail [format "row %s at y = %.2f lies outside the core or off its whole row heights" $name [um [$box yMin]]]
  }
  if {[$box yMax] <= $part_y} {
    lappend south_rows $row
  } elseif {[overlaps $box $part_west $part_y $part_east [$die yMax]]} {
    fail [format "row %s (%.2f to %.2f um) runs over the partitions or channels" $name \
      [um [$box xMin]] [um [$box xMax]]]
  } elseif {[$box xMax] <= $part_west} {
    incr strip_rows
  } else {
    lappend region_rows $row
  }
}
if {[llength $south_rows] != 1} {
  fail "[llength $south_rows] rows below the partitions, not one"
  exit 1
}
set south_box [[lindex $south_rows 0] getBBox]
if {[$south_box xMin] != [$die xMin] || [$south_box xMax] != [$die xMax]} {
  fail "the south row does not span the die"
}
set region_x [$die xMax]
foreach row $region_rows {
  set region_x [expr {min($region_x, [[$row getBBox] xMin])}]
}
if {$region_x != [dbu [dict get $outline region_x]]} {
  fail [format "top region starts at x = %.2f, not at the planned %.2f" [um $region_x] [dict get $outline region_x]]
}
puts "rows: 1 south row, $strip_rows in the west strip, [llength $region_rows] in the top region"

# channels, at most 20 um
set channel_ends [lrange $partitions 1 end]
foreach west $partitions east_x [concat [lmap inst $channel_ends {[$inst getBBox] xMin}] $region_x] \
        east_name [concat [lmap inst $channel_ends {$inst getName}] [list "the top region"]] {
  set width [um [expr {$east_x - [[$west getBBox] xMax]}]]
  puts [format "channel %s to %s %.2f um" [$west getName] $east_name $width]
  if {$width > 20.0 || $width <= 0.0} {
    fail [format "channel from %s to %s is %.2f um, outside 0 to 20 um" [$west getName] $east_name $width]
  }
}

# pins: block ports south under their partition pin, every other signal east on Metal3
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
proc pin_layer {iterm} {
  [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer
}
set site_width [[[lindex $south_rows 0] getSite] getWidth]
set block_buffers {}
set block_ports 0
set east_ports 0
set worst_pin_offset 0
set worst_buffer_offset 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "TopMetal2"} {
        fail "supply pin $name has a shape on $layer"
      } elseif {!$supply && $layer eq "TopMetal2"} {
        fail "signal pin $name is on TopMetal2"
      }
    }
  }
  if {$supply} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name is not placed"
    continue
  }
  lassign $place x y layer
  set side [edge_of $block $x $y]
  if {![regexp {^blk([0-7])_(.*)$} $name -> port bit]} {
    incr east_ports
    if {$side ne "east" || $layer ne "Metal3"} {
      fail "pin $name is on $layer on the $side edge, not on Metal3 on the east edge"
    }
    continue
  }
  incr block_ports
  if {$side ne "south" || $layer ni {Metal2 Metal4}} {
    fail "block pin $name is on $layer on the $side edge, not on Metal2 or Metal4 on the south edge"
  }

  # its buffer and the partition pin behind it
  set partition [lindex $partitions [expr {$port / 2}]]
  set target "blk[expr {$port % 2}]_$bit"
  set iterms [[$bterm getNet] getITerms]
  set buffer [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    fail "block pin $name does not drive exactly one buffer"
    continue
  }
  set part_pin [$partition findITerm $target]
  set buffer_out [[$buffer findITerm X] getNet]
  if {$part_pin eq "NULL" || $buffer_out eq "NULL" || [$part_pin getNet] eq "NULL"
      || [[$part_pin getNet] getId] != [$buffer_out getId]} {
    fail "buffer [$buffer getName] of $name does not drive [$partition getName]/$target"
    continue
  }
  dict set block_buffers [$buffer getName] $name
  set pin_box [$part_pin getBBox]
  set offset [expr {abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
  set worst_pin_offset [expr {max($worst_pin_offset, $offset)}]
  if {$offset > [dbu 0.18] || [[pin_layer $part_pin] getName] ne $layer} {
    fail [format "block pin %s lies %.2f um beside [$partition getName]/%s or on another layer" $name [um $offset] \
      $target]
  }

  # fixed in the south row, within one site of the pin
  set box [$buffer getBBox]
  set offset [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
  set worst_buffer_offset [expr {max($worst_buffer_offset, $offset)}]
  if {![$buffer isFixed]} {
    fail "buffer [$buffer getName] of $name is [$buffer getPlacementStatus], not fixed"
  }
  if {[$box yMin] != [$south_box yMin] || $offset > $site_width} {
    fail [format "buffer %s of %s lies %.2f um from its pin, not in the south row within one site" \
      [$buffer getName] $name [um $offset]]
  }
}
puts "pins: $block_ports block ports on the south edge, $east_ports other signal ports on the east edge"
puts [format "worst offset of a block pin from its partition pin %.2f um, of its buffer %.2f um" \
  [um $worst_pin_offset] [um $worst_buffer_offset]]

# loads of a cell's output, by instance
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  return $loads
}

# A tie cell of u_part0 drives u_part0 alone. Where the pin's load passes the tie cell's capacitance
# limit, the repair puts a buffer behind it, which then drives u_part0 alone.
proc holds_part0 {inst} {
  set master [[$inst getMaster] getName]
  set loads [output_loads $inst]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {[$load getName] eq "u_part0"} {
      continue
    }
    if {![string match sg13g2_tie* $master] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
      return 0
    }
    foreach next [output_loads $load] {
      if {[$next getName] ne "u_part0"} {
        return 0
      }
    }
  }
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          return [string match sg13g2_buf_* $master]
        }
      }
    }
  }
  return 0
}

# cells: none over the partitions, in the channels or below the south row; in the south row under the
# partitions only block port buffers; in the west strip only the tie cells of u_part0
set region_cells 0
set region_area 0
set spare_area 0
set south_cells 0
set strip_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$south_box yMin] || [$box xMax] > [$die xMax]
      || [$box yMax] > [$die yMax]} {
    fail "cell $name lies outside the die or below the south row"
  } elseif {[overlaps $box $part_west $part_y $region_x [$die yMax]]} {
    set where "in a channel"
    foreach partition $partitions {
      set part_box [$partition getBBox]
      if {[overlaps $box [$part_box xMin] [$part_box yMin] [$part_box xMax] [$part_box yMax]]} {
        set where "over [$partition getName]"
      }
    }
    fail "cell $name ([$master getName]) lies $where"
  } elseif {[$box yMax] <= $part_y && [$box xMax] > $part_west && [$box xMin] < $region_x} {
    incr south_cells
    if {![dict exists $block_buffers $name]} {
      fail "cell $name ([$master getName]) in the south row serves no block port"
    }
  } elseif {[$box xMax] <= $part_west} {
    incr strip_cells
    if {![holds_part0 $inst]} {
      fail "cell $name ([$master getName]) in the west strip is no tie cell of u_part0"
    }
  }
  if {[$box xMin] >= $region_x && ![$master isFiller]} {
    incr region_cells
    set region_area [expr {$region_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* $name]} {
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
puts "cells: $south_cells in the south row under the partitions, $strip_cells in the west strip"
if {$south_cells != [dict size $block_buffers]} {
  fail "$south_cells cells stand in the south row under the partitions, for [dict size $block_buffers] block ports"
}

# utilization of the top region's rows, its share of the south row included, with fill and decap
# (CORE SPACER) counted as empty sites. Against the planned rows,
# the scan netlist (306,200 um2) sets the floor and the routed estimate that sized the region
# (336,600 um2) the ceiling.
set row_area 0
foreach row [concat $region_rows $south_rows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [expr {[$box xMax] - max([$box xMin], $region_x)}]] * [um [$box dy]]}]
}
set row_height [$south_box dy]
set planned_rows [expr {([dict get $outline die_x] - [dict get $outline region_x])
                        * (($core_top - $core_y) / $row_height) * [um $row_height]}]
if {abs($row_area - $planned_rows) > 1.0} {
  fail [format "top region has %.0f um2 of rows, not the planned %.0f um2" $row_area $planned_rows]
}
set utilization [expr {100.0 * $region_area / $row_area}]
set floor [expr {100.0 * 306200 / $planned_rows}]
set ceiling [expr {100.0 * 336600 / $planned_rows}]
puts [format "top region: %d cells, %.0f um2 in %.0f um2 of rows (%.0f planned), utilization %.1f %%, of which\
  spare cells %.2f %% (%.0f um2)" $region_cells $region_area $row_area $planned_rows $utilization \
  [expr {100.0 * $spare_area / $row_area}] $spare_area]
if {$utilization < $floor || $utilization > $ceiling} {
  fail [format "top region utilization %.1f %% lies outside %.1f to %.1f %%" $utilization $floor $ceiling]
}

# TopMetal2: supply straps of VDD and VSS, no signal shape
proc top_metal2_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [$box xMin] [$box xMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getName] eq "TopMetal2"} {
        lappend shapes {0 0}
      }
    }
  }
  return $shapes
}
set straps {VDD {0 0} VSS {0 0}}
foreach net [$block getNets] {
  set name [$net getName]
  set shapes [top_metal2_shapes $net]
  if {$name in {VDD VSS} && [$net getSigType] in {POWER GROUND}} {
    set across [llength [lmap shape $shapes {
      expr {$shape eq [list [$die xMin] [$die xMax]] ? 1 : [continue]}
    }]]
    dict set straps $name [list $across [expr {[llength $shapes] - $across}]]
  } elseif {[llength $shapes] > 0} {
    fail "net $name has [llength $shapes] shapes on TopMetal2"
  }
}
dict for {name count} $straps {
  puts "TopMetal2 $name: [lindex $count 0] straps across the die, [lindex $count 1] other shapes"
  if {[lindex $count 0] == 0} {
    fail "supply $name has no TopMetal2 strap across the die"
  }
}

# scan: every top flop a scan flop, enabled from scan_en, on one of nine chains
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
proc pin_name {source} {
  if {$source eq ""} {
    return "nothing"
  }
  if {[catch {$source getInst} inst]} {
    return "port [$source getName]"
  }
  return "[$inst getName]/[[$source getMTerm] getName]"
}
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set source [source_of $net]
    if {$source eq ""} {
      return ""
    }
    if {[catch {$source getInst} inst]} {
      return [$source getName]
    }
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
    if {[pin_name $enable] ne "port scan_en"} {
      fail "scan enable of [$inst getName] comes from [pin_name $enable], not from scan_en"
    }
  }
}
set enable [source_of [[[lindex $partitions end] findITerm scan_en] getNet]]
if {[pin_name $enable] ne "port scan_en"} {
  fail "u_part3/scan_en comes from [pin_name $enable], not from scan_en"
}

# Each chain is traced back from scan_out[k] through the top's flops, then west along the partitions'
# return path, through the turnaround at u_part0 and east along their forward path to scan_in[k].
set partition_path {}
foreach index {3 2 1 0} {
  lappend partition_path u_part$index scan_ret_out scan_ret_in
}
foreach index {0 1 2 3} {
  lappend partition_path u_part$index scan_fwd_out scan_in
}
set core_lengths {}
set core_heights {}
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "core_clk" : "ring_clk"}]
  set source [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set length 0
  set height 0
  set last ""
  while {$source ne "" && ![catch {$source getInst} flop] && [dict exists $flops [$flop getName]]} {
    set name [$flop getName]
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
    set height [expr {$height + [lindex [$flop getLocation] 1]}]
    set source [source_of [[$flop findITerm SCD] getNet]]
  }
  if {[string match *stage1* $last]} {
    fail "chain $chain ends on synchronizer stage $last"
  }
  set unbroken 1
  foreach {part output input} $partition_path {
    set expected "$part/$output\[$chain\]"
    if {[pin_name $source] ne $expected} {
      fail "chain $chain reaches [pin_name $source] where $expected should drive it"
      set unbroken 0
      break
    }
    set source [source_of [[[$block findInst $part] findITerm "$input\[$chain\]"] getNet]]
  }
  if {$unbroken && [pin_name $source] ne "port scan_in\[$chain\]"} {
    fail "chain $chain starts at [pin_name $source], not at scan_in\[$chain\]"
  }
  puts "chain $chain: $length top flops on $clock"
  if {$chain < 8} {
    lappend core_lengths $length
    lappend core_heights [expr {$length > 0 ? $height / double($length) : 0}]
  }
}
set unchained [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}

# Spare sets of the top floorplan document (section Spare cells): the mix of each set, its ties, its
# clock gate, resets and chains, and the distance from every site of the top region to the nearest
# complete set
set planned_sets 9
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
    if {[pin_name [source_of [[$gate findITerm $pin] getNet]]] ne "port $port"} {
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
      if {[pin_name [source_of [[$inst findITerm RESET_B] getNet]]] ne "port scan_en"} {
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

# Coverage: Manhattan distance from each site centre of the top region to the farthest cell of the
# nearest complete set. Along a row a set's distance is max(x + a, b - x), so the worst site lies at
# a row end or next to a point where one set's rising edge meets another's falling edge.
set coverage [expr {[llength $complete] ? 0 : 1e12}]
set region_sites 0
foreach row [expr {[llength $complete] ? $region_rows : {}}] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set count [expr {[$box dx] / $site}]
  incr region_sites $count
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
puts [format "spare coverage %.1f um over %d sites of the top region" [um $coverage] $region_sites]
if {[um $coverage] > $planned_distance} {
  fail [format "spare coverage %.1f um lies over %.0f um" [um $coverage] $planned_distance]
}

# core_clk chains: counts within one flop, stripes from north to south
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core_clk chains hold $core_lengths top flops, which differ by more than one"
}
for {set chain 1} {$chain < 8 && 0 ni $core_lengths} {incr chain} {
  if {[lindex $core_heights $chain] >= [lindex $core_heights [expr {$chain - 1}]]} {
    fail "chain $chain lies no lower than chain [expr {$chain - 1}]"
  }
}

if {[llength $failures] > 0} {
  puts "check_floorplan_top: [llength $failures] failures"
  exit 1
}
puts "check_floorplan_top: all targets met"
