# Trials of buffer removal and power recovery on the partition's clock-tree database
# TRIAL is recover (power recovery on paths with slack), rebuffer (every repair buffer taken out,
# then slew, capacitance, setup and hold repaired again) or rebuffer_planned (the same, with the
# buffers of every net planned anew). Nothing is written back.
source [file join [file dirname [info script]] .. flow sdf_part corner_libs.tcl]
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $platform $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc trial_figures {step} {
  set cells 0
  set buffers 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [$master isBlock]} {
      continue
    }
    incr cells
    if {[regexp {^(rebuffer|load_slew|fanout|max_cap)} [$inst getName]]} {
      incr buffers
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts [format "TRIAL %-10s cells %6d repair buffers %5d area %8.0f um2 setup %+.3f ns hold %+.3f ns" $step $cells \
          $buffers $area [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

trial_figures before
switch $::env(TRIAL) {
  recover {
    repair_timing -recover_power 100 -setup_margin 0.3
  }
  rebuffer -
  rebuffer_planned {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(rebuffer|load_slew|fanout|max_cap)} [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend names [$inst getName]
      }
    }
    if {[llength $names] == 0} {
      error "no repair buffer to take out"
    }
    remove_buffers {*}$names
    estimate_parasitics -placement
    trial_figures removed
    set planned [expr {$::env(TRIAL) eq "rebuffer_planned" ? "-pre_placement" : ""}]
    repair_design {*}$planned -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    estimate_parasitics -placement
    trial_figures design
    repair_timing -setup -setup_margin 0.2
    trial_figures setup
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  default {
    error "unknown TRIAL $::env(TRIAL)"
  }
}
trial_figures after
