# Spare cells after the ECO: cells taken by type, the sets left whole, and the coverage that those sets
# give the top region, measured as the floorplan check measures it for the placed top
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PART_LEF)
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# source of a net behind the buffers that repair put in: a port name or an instance pin
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  [$iterm getNet] getName
}

# In use: a gate whose output is wired, a flop whose D is off the set's tie cells, a clock gate whose
# GATE does not come from scan_en. Every set member counts, clock gate included.
set sets {}
set taken {}
set used_sets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_(gate|flop|clock_gate)} $name -> index kind]} {
    continue
  }
  dict lappend sets $index $inst
  set master [[$inst getMaster] getName]
  switch $kind {
    gate {
      set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}
      }] 0]
      set in_use [expr {[net_of $inst $output] ne ""}]
    }
    flop {
      set in_use [expr {![string match spare_*_low_net_* [net_of $inst D]]}]
    }
    clock_gate {
      set in_use [expr {[source_of [[$inst findITerm GATE] getNet]] ne "scan_en"}]
    }
  }
  if {$in_use} {
    dict incr taken $master
    if {$index ni $used_sets} {
      lappend used_sets $index
    }
  }
}
if {[dict size $sets] == 0} {
  error "no spare set in $::env(SPARE_DEF)"
}
set whole [lsort -integer [lmap index [dict keys $sets] {expr {$index in $used_sets ? [continue] : $index}}]]

# top region rows: east of the partitions, above the south row
set partitions_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partitions_east [expr {max($partitions_east, [[$inst getBBox] xMax])}]
  }
}
set region_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] >= $partitions_east} {
    lappend region_rows $row
  }
}

# Distance from each site centre to the farthest cell of the nearest whole set. Along a row a set's
# distance is max(x + a, b - x), so the worst site lies at a row end or where two sets' edges meet.
set coverage 0
foreach row $region_rows {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set count [expr {[$box dx] / $site}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges {}
  foreach index $whole {
    set a -1e12
    set b -1e12
    foreach inst [dict get $sets $index] {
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
    set nearest [tcl::mathfunc::min {*}[lmap edge $edges {expr {max($x + [lindex $edge 0], [lindex $edge 1] - $x)}}]]
    set coverage [expr {max($coverage, $nearest)}]
  }
}

set out [open $::env(REPORT_OUT) w]
puts $out "spare sets: [dict size $sets], in use: [lsort -integer $used_sets], whole: $whole"
puts $out "cells taken by type:"
foreach master [lsort [dict keys $taken]] {
  puts $out [format "  %-22s %3d" $master [dict get $taken $master]]
}
puts $out [format "coverage of the whole sets: %.1f um over %d rows of the top region" \
             [expr {$coverage / double($dbu)}] [llength $region_rows]]
close $out
