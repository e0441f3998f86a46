# Metal-only ECO of the release 1.2 routed top: the feeder's rebase at a change of S, on spare cells
# (Kernite-SDF specification, section Spare cells, and the ECO page)
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PART_VIEWS)/sdf_part_slow.lib
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set report [open $out/eco_report.txt w]

proc note {text} {
  puts $::report $text
  puts $text
}

# Registers by the names that synthesis gave them (NAME$_TYPE_), with the escapes of bus indices removed
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 1301 "Register $name is not in the start database."
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1302 "[$inst getName]/$pin is on no net."
  }
  return $net
}

proc q_net {name} {
  pin_net [register $name] Q
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

# The one signal load of a net that matches a master and a pin, or an error
proc only_load {net master pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [master_of $iterm] eq $master && [[$iterm getMTerm] getName] eq $pin} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1303 "[$net getName] has [llength $found] loads on $master/$pin, not one."
  }
  lindex $found 0
}

# routing layers of a net's wires
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $paths || $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  dict keys $layers
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {iterm} {
  string match sg13g2_buf_* [master_of $iterm]
}

# Release 1.2 signals of the feeder
set check_valid [q_net u_feeder.check_valid]
set realign [q_net u_feeder.realign]
set skid_valid [q_net u_feeder.skid_valid]
# The timestamp's top bits as the aligned field holds them: the field mask's gate on each. Tapping the
# masked bits leaves check_data[31], whose wires reach Metal5, untouched.
set check_top [[[only_load [q_net {u_feeder.check_data[31]}] sg13g2_nor2b_1 B_N] getInst] findITerm Y]
set check_top [$check_top getNet]
set check_next [[[only_load [q_net {u_feeder.check_data[30]}] sg13g2_nor2b_1 B_N] getInst] findITerm Y]
set check_next [$check_next getNet]
foreach {net bit} [list $check_top 27 $check_next 26] {
  set mask [pin_net [[driver $net] getInst] A]
  if {$mask ne [q_net "u_feeder.field_mask\[$bit\]"]} {
    utl::error FLW 1311 "[$net getName] is not masked by field_mask\[$bit\]."
  }
}
set shift_load [pin_net [$block findInst u_feeder.u_shift_gate.u_icg] GATE]

# The marker enable resets to 1, and the kit's flops reset only to 0, so the register holds the complement.
set enable_register [register u_ring.marker_q]
if {[[$enable_register getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![string match {*$_DFF_PP1_} [$enable_register getName]]} {
  utl::error FLW 1304 "u_ring.marker_q is not a reset flop that holds the complement."
}
set marker_disable [pin_net $enable_register Q]

# update: the marker gate's enable, traced back through the buffers that repair put in front of it
set update [pin_net [$block findInst u_feeder.u_marker_gate.u_icg] GATE]
while {[is_buffer [driver $update]]} {
  set update [pin_net [[driver $update] getInst] A]
}
if {[master_of [driver $update]] ne "sg13g2_a21oi_1"} {
  utl::error FLW 1305 "The marker gate's enable comes from [master_of [driver $update]], not the update compare."
}

# accept, inverted: the gate that takes skid_valid inverted and the valid word
set accept_low [[[only_load $skid_valid sg13g2_nand2b_1 A_N] getInst] findITerm Y]
set accept_low [$accept_low getNet]

# in_ready: skid_valid or realign, with a single in the check register
set ready_gate [[only_load $skid_valid sg13g2_o21ai_1 A1] getInst]
if {[pin_net $ready_gate A2] ne $realign} {
  utl::error FLW 1306 "The check register's ready gate does not take realign."
}

# The wrap base's load condition, realign | wrap_fresh: the or2 on both, whose output enables the wrap
# base gate. It stands in for realign in the rebase take, which leaves realign's wires (on Metal5) alone.
set wrap_fresh [q_net u_feeder.wrap_fresh]
set base_load [pin_net [$block findInst u_feeder.u_wrap_base_gate.u_icg] GATE]
while {[is_buffer [driver $base_load]]} {
  set base_load [pin_net [[driver $base_load] getInst] A]
}
set base_gate [[driver $base_load] getInst]
if {[[$base_gate getMaster] getName] ne "sg13g2_or2_1" ||
    [lsort [list [pin_net $base_gate A] [pin_net $base_gate B]]] ne [lsort [list $realign $wrap_fresh]]} {
  utl::error FLW 1312 "The wrap base gate's enable is not realign | wrap_fresh."
}

# The compare's borrow (the wrap) reaches two gates, inverted: the select of the wrap counts, with
# wrap_fresh, and the wrap count's enable, with update.
set borrow_loads {}
foreach iterm [$wrap_fresh getITerms] {
  if {[$iterm isInputSignal] && [master_of $iterm] eq "sg13g2_nand2b_2" && [[$iterm getMTerm] getName] eq "A_N"} {
    lappend borrow_loads [[$iterm getInst] findITerm B]
  }
}
set wraps_enable [pin_net [$block findInst u_feeder.u_wraps_gate.u_icg] GATE]
set wraps_gate [[driver $wraps_enable] getInst]
foreach pin {A B} {
  set source [driver [pin_net $wraps_gate $pin]]
  if {[master_of $source] eq "sg13g2_o21ai_1"} {
    lappend borrow_loads [$wraps_gate findITerm $pin]
  }
}
set marked_top_field [q_net {u_feeder.marked_aligned[27]}]
foreach iterm $borrow_loads {
  set source [driver [$iterm getNet]]
  if {[master_of $source] ne "sg13g2_o21ai_1" || [pin_net [$source getInst] A1] ne $marked_top_field} {
    utl::error FLW 1307 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not fed by the borrow."
  }
}
if {[llength $borrow_loads] != 2} {
  utl::error FLW 1308 "The borrow reaches [llength $borrow_loads] gates, not 2."
}
set borrow_nets [lsort -unique [lmap iterm $borrow_loads {$iterm getNet}]]

# Check register loads that stand for a single free to leave: all but the ready gate and the scan chain
set check_loads {}
foreach iterm [$check_valid getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD}} {
    lappend check_loads $iterm
  }
}

# The patch: new register, spare type, D, and its group. A group's registers share the clock gate of
# one set, which takes the group's enable. Registers take the feeder's reset. Bit 0 of the marked quarter
# is kept inverted, so that it reads 1 after a reset.
set feeder_reset [pin_net [register u_feeder.realign] RESET_B]
set patch_registers {
  rebase_armed       sg13g2_sdfrbpq_1 armed_next     state
  marker_owed        sg13g2_sdfrbpq_1 owed_next      state
  marked_top_1       sg13g2_sdfrbpq_1 check_top      marked
  marked_top_0_low   sg13g2_sdfrbpq_1 check_next_low marked
}
set group_enables {state state_enable marked update_new}

# The patch: new gate, spare type, inputs as pin signal pairs, output signal
set patch_gates {
  enable        sg13g2_inv_4    {A marker_disable}                                 marker_enable
  armed_low     sg13g2_inv_4    {A rebase_armed}                                   armed_low
  top_low       sg13g2_nand2_1  {A check_top B check_next}                         check_top_low
  top_high      sg13g2_inv_1    {A check_top_low}                                  check_top_high
  wrap_early    sg13g2_nand2_1  {A marked_top_0_low B check_top_high}              early_low
  ready_low     sg13g2_o21ai_1  {A1 marked_top_1 A2 early_low B1 rebase_armed} rebase_ready_low
  ready         sg13g2_inv_1    {A rebase_ready_low}                               rebase_ready
  not_hold      sg13g2_o21ai_1  {A1 rebase_ready A2 marker_owed B1 marker_enable}  not_hold
  leave_low     sg13g2_nand2_1  {A check_valid B not_hold}                         check_ready_low
  leave         sg13g2_inv_4    {A check_ready_low}                                check_ready
  skid_low      sg13g2_inv_1    {A skid_valid}                                     skid_low
  ready_block   sg13g2_nand2_1  {A skid_low B not_hold}                            skid_or_hold
  realign_low   sg13g2_inv_1    {A base_load}                                      realign_low
  room_or_on    sg13g2_nand2_1  {A marker_disable B skid_valid}                    room_or_enable
  take_a        sg13g2_nand2_1  {A rebase_ready B check_valid}                     take_a
  take_b        sg13g2_nand2_1  {A realign_low B room_or_enable}                   take_b
  take          sg13g2_nor2_1   {A take_a B take_b}                                rebase_take
  take_low      sg13g2_inv_4    {A rebase_take}                                    rebase_take_low
  compare_off   sg13g2_nand2_1  {A update B armed_low}                             compared_low
  update_new    sg13g2_nand2_2  {A compared_low B rebase_take_low}                 update_new
  sent          sg13g2_nor2_1   {A accept_low B check_ready}                       marker_sent
  sent_low      sg13g2_inv_1    {A marker_sent}                                    marker_sent_low
  state_quiet   sg13g2_nor2_1   {A shift_load B marker_sent}                       state_quiet
  state_on      sg13g2_nand2_1  {A state_quiet B rebase_take_low}                  state_enable
  armed_hold    sg13g2_a21oi_1  {A1 rebase_armed A2 rebase_take_low B1 shift_load} armed_next_low
  armed_d       sg13g2_inv_1    {A armed_next_low}                                 armed_next
  owed_hold     sg13g2_a21oi_1  {A1 marker_owed A2 marker_sent_low B1 rebase_take} owed_next_low
  owed_d        sg13g2_inv_1    {A owed_next_low}                                  owed_next
  next_low      sg13g2_inv_1    {A check_next}                                     check_next_low
  quarter       sg13g2_a21oi_1  {A1 marked_top_0_low A2 check_next B1 check_top}   quarter_low
  wrap_low      sg13g2_nand2_1  {A marked_top_1 B quarter_low}                     rebase_wrap_low
}

# one multiplexer for each net of the inverted borrow
set index 0
foreach net $borrow_nets {
  lappend patch_gates borrow_$index sg13g2_mux2_1 [list A0 borrow_$index A1 rebase_wrap_low S rebase_armed] \
    borrow_new_$index
  incr index
}

# signals of the start database
set signals [dict create check_valid $check_valid base_load $base_load skid_valid $skid_valid check_top $check_top \
  check_next $check_next shift_load $shift_load marker_disable $marker_disable update $update \
  accept_low $accept_low]
set index 0
foreach net $borrow_nets {
  dict set signals borrow_$index $net
  incr index
}

# Pins that move to a new signal. The ready gate's skid_valid input takes the hold as well, which leaves
# realign, whose wires reach Metal5, with new loads only.
set moves [list [list [$ready_gate findITerm A1] skid_or_hold] [list [$ready_gate findITerm B1] check_valid]]
foreach iterm $check_loads {
  lappend moves [list $iterm check_ready]
}
foreach iterm [$update getITerms] {
  if {[$iterm isInputSignal]} {
    lappend moves [list $iterm update_new]
  }
}
foreach iterm $borrow_loads {
  lappend moves [list $iterm borrow_new_[lsearch -exact $borrow_nets [$iterm getNet]]]
}

# Free spares by type, and their sets' clock gates
set free {}
set set_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_(gate|flop)_[0-9]+$} $name -> set_index kind]} {
    dict lappend free [[$inst getMaster] getName] $inst
  } elseif {[regexp {^spare_([0-9]+)_clock_gate$} $name -> set_index]} {
    dict set set_gates $set_index $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new cell goes to the nearest free spare of its type from the mean place of the start cells that it
# connects. Cells with no start neighbour take the mean of those already bound.
proc anchor {names} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach name $names {
    if {[dict exists $::places $name]} {
      lassign [dict get $::places $name] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# places of signals: the driver of a start signal, the loads of a moved pin's new signal
set places {}
dict for {signal net} $signals {
  set source [driver $net]
  if {$source ne "NULL"} {
    dict set places $signal [centre [$source getInst]]
  }
}
foreach move $moves {
  lassign $move iterm signal
  if {![dict exists $places $signal]} {
    dict set places $signal [centre [$iterm getInst]]
  }
}

proc take_spare {master x y {allowed {}}} {
  set best {}
  foreach inst [dict get $::free $master] {
    if {[llength $allowed] && [lindex [split [$inst getName] _] 1] ni $allowed} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {![llength $best]} {
    utl::error FLW 1309 "No free spare $master is left."
  }
  set inst [lindex $best 1]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  return $inst
}

# Registers first: each group takes a set with a free clock gate and room for the group, and the gates
# then come from those sets while they have a free cell of the type, so that the other sets stay whole
# (Kernite-SDF specification, section Spare cells). The sets on the region's edge are the only cover of
# its edges and corners, so inner sets go first, each kind nearest to the feeder's registers first.
set bound {}
set used_sets {}
set sum_x 0
set sum_y 0
set count 0
dict for {name inst} $registers {
  if {[string match u_feeder.* $name]} {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set mean [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
lassign $mean mean_x mean_y
set gate_x [lmap gate [dict values $set_gates] {lindex [centre $gate] 0}]
set gate_y [lmap gate [dict values $set_gates] {lindex [centre $gate] 1}]
set edge_reach [expr {50 * $dbu}]
proc on_edge {gate} {
  lassign [centre $gate] x y
  foreach {value values} [list $x $::gate_x $y $::gate_y] {
    if {$value - [tcl::mathfunc::min {*}$values] < $::edge_reach || [tcl::mathfunc::max {*}$values] - $value < $::edge_reach} {
      return 1
    }
  }
  return 0
}
foreach group [dict keys $group_enables] {
  set members [lmap {name master data member_group} $patch_registers {expr {$member_group eq $group ? $name : [continue]}}]
  set best {}
  dict for {set_index gate} $set_gates {
    if {$set_index in $used_sets} {
      continue
    }
    set flops [lmap inst [dict get $free sg13g2_sdfrbpq_1] {
      expr {[lindex [split [$inst getName] _] 1] eq $set_index ? $inst : [continue]}
    }]
    if {[llength $flops] < [llength $members]} {
      continue
    }
    lassign [centre $gate] gx gy
    set distance [expr {[on_edge $gate] * 1e12 + abs($gx - $mean_x) + abs($gy - $mean_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $set_index]
    }
  }
  if {![llength $best]} {
    utl::error FLW 1310 "No spare set is left for the registers of group $group."
  }
  set set_index [lindex $best 1]
  lappend used_sets $set_index
  dict set group_sets $group $set_index
  foreach name $members {
    set inst [take_spare sg13g2_sdfrbpq_1 $mean_x $mean_y [list $set_index]]
    dict set bound $name $inst
    dict set places $name [centre $inst]
  }
}

# then the gates, those with the most start neighbours first
set order {}
foreach {name master inputs output} $patch_gates {
  set known 0
  foreach {pin signal} $inputs {
    incr known [dict exists $signals $signal]
  }
  lappend order [list $known $name $master $inputs $output]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  lassign $entry known name master inputs output
  set neighbours [concat [dict values $inputs] [list $output]]
  lassign [concat [anchor $neighbours] $mean] x y
  set in_sets [lmap inst [dict get $free $master] {
    expr {[lindex [split [$inst getName] _] 1] in $used_sets ? $inst : [continue]}
  }]
  set inst [take_spare $master $x $y [expr {[llength $in_sets] ? $used_sets : {}}]]
  set set_index [lindex [split [$inst getName] _] 1]
  if {$set_index ni $used_sets} {
    lappend used_sets $set_index
  }
  dict set bound $name $inst
  dict set places $output [centre $inst]
}

# Rewiring. Only the nets whose pins change are routed again, on Metal2 to Metal4 (pin access on
# Metal1), so that the masks above stay as they are. A net that loses a pin loses its wires, since they
# still reach that pin. A net that only gains pins keeps its wires, some of which lie on Metal5, and the
# router adds the new branches.
set changed {}
set stripped {}
proc touch {net list} {
  upvar #0 $list nets
  if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old ::changed
    touch $old ::stripped
    $iterm disconnect
  }
  $iterm connect $net
  touch $net ::changed
}

global_route -start_incremental

# new signals: the output net of each bound cell
foreach {name master inputs output} $patch_gates {
  set inst [dict get $bound $name]
  $inst setDoNotTouch 0
  set pin [expr {$master eq "sg13g2_mux2_1" ? "X" : "Y"}]
  set net [odb::dbNet_create $block eco_$output]
  attach [$inst findITerm $pin] $net
  dict set signals $output $net
}
foreach {name master data group} $patch_registers {
  dict set signals $name [pin_net [dict get $bound $name] Q]
}

foreach {name master inputs output} $patch_gates {
  set inst [dict get $bound $name]
  foreach {pin signal} $inputs {
    attach [$inst findITerm $pin] [dict get $signals $signal]
  }
  $inst setDoNotTouch 1
}

# A register keeps its chain place (SCD, SCE) and takes D, reset and its set's clock gate enable. The
# set's other flops stay cleared by scan_en.
foreach {name master data group} $patch_registers {
  set inst [dict get $bound $name]
  attach [$inst findITerm D] [dict get $signals $data]
  attach [$inst findITerm RESET_B] $feeder_reset
}
dict for {group set_index} $group_sets {
  attach [[dict get $set_gates $set_index] findITerm GATE] [dict get $signals [dict get $group_enables $group]]
}

foreach move $moves {
  lassign $move iterm signal
  attach $iterm [dict get $signals $signal]
}

foreach net $stripped {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# A net that keeps wires above Metal4 keeps its own top layer as the bound, or the router takes those
# wires up to meet the bound of the others.
set routing_layers [dict create Metal2-Metal4 {}]
foreach net $changed {
  set top Metal4
  foreach layer [wire_layers $net] {
    if {$layer in {Metal5 TopMetal1}} {
      set top [expr {$top eq "TopMetal1" ? $top : $layer}]
    }
  }
  dict lappend routing_layers Metal2-$top $net
}
set_routing_layers -signal Metal2-TopMetal1
source $::env(ECO_ROUTE_HOOK)
dict for {range nets} $routing_layers {
  if {![llength $nets]} {
    continue
  }
  if {$range eq "Metal2-Metal4"} {
    eco_route_layers $nets $range
  } else {
    note "no layer bound, wires reach above Metal4: [lmap net $nets {$net getName}]"
  }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1

# report: cells taken, nets rerouted
note "spare cells taken"
foreach name [concat [lmap {name master data group} $patch_registers {set name}] \
                     [lmap {name master inputs output} $patch_gates {set name}]] {
  set inst [dict get $bound $name]
  lassign [centre $inst] x y
  note [format "  %-14s %-26s %-22s %8.1f %7.1f" $name [$inst getName] [[$inst getMaster] getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
note "set clock gates taken: [lmap set_index [dict values $group_sets] {[dict get $set_gates $set_index] getName}]"
note "sets in use: [lsort -integer $used_sets]"
note "nets routed again: [llength $changed], of which [llength $stripped] lost their wires"
foreach net $changed {
  note "  [$net getName][expr {$net in $stripped ? {} : { (wires kept)}}]"
}
close $report

write_db $out/sdf_top.odb
write_def $out/sdf_top.def
