# sdf_top constraints, modes func, shift and capture

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "sdf_top.sdc: unknown mode $mode"
}

# clocks
# Capture keeps the functional core period, so that a launch and capture pair of core_clk pulses is
# timed as in operation.
set core_period [expr {$mode eq "shift" ? 40.0 : 8.51}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# No clock is declared on the partitions' pins. ring_clk reaches u_part2 to u_part0 through the
# ring_clk to ring_clk_fwd arc of each view, which is combinational, so each partition is clocked
# one feedthrough later than its east neighbour and the forward ring path's hold sees that lag.

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode pins
# test_mode and scan_en are static, both low in func and both high in shift. Capture holds
# test_mode high and scan_en low, so every clock gate follows its enable.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

if {$mode ne "func"} {
  # The tester holds both resets released while it shifts and captures, because test_mode
  # bypasses the reset synchronizers and the raw resets then reach every register.
  set_case_analysis 1 [get_ports core_rst_n]
  set_case_analysis 1 [get_ports ring_rst_n]

  # The views carry no logic function, so the constant stops at u_part3's reset feedthroughs. The
  # reset pins of the partitions west of it are held at the same value.
  foreach part {u_part2 u_part1 u_part0} {
    set_case_analysis 1 [get_pins $part/core_rst_n]
    set_case_analysis 1 [get_pins $part/ring_rst_n]
  }
}
if {$mode ne "shift"} {
  # In functional operation and in capture the tester holds the scan inputs low.
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# partition straps
# The partitions' timing views carry no logic function, so the constants that the partitions pass
# west are stated here. u_part3 is tied to part_id 3 and each partition gives its west neighbour its
# own number less one.
foreach {part number} {u_part2 2 u_part1 1 u_part0 0} {
  set_case_analysis [expr {$number & 1}] [get_pins "$part/part_id\[0\]"]
  set_case_analysis [expr {$number >> 1}] [get_pins "$part/part_id\[1\]"]
}

# Each partition drives the fourth credit slot low on its west edge.
foreach part {u_part3 u_part2 u_part1} {
  set_case_analysis 0 [get_pins "$part/credit_fwd\[3\]"]
}

# port drivers and loads
# The hand-off timing views are written with SDC_VIEWS set and no driving cell, which the chip's
# own timing would otherwise count a second time.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Flat timing of both levels defines top_port_arrival, which counts only the top's own registers,
# as the top's timing does with the partitions as views. Taken over every register of the chip,
# the mean ring clock lands in u_part1 or u_part2, a hop or two later than the ring ports' own.
if {[llength [info procs top_port_arrival]]} {
  set core [top_port_arrival core_clk]
  set ring [top_port_arrival ring_clk]
} else {
  set core [at_mean_arrival core_clk]
  set ring [at_mean_arrival ring_clk]
}

# block ports, south edge
set block_ports [get_ports {blk*_valid blk*_amp[*] blk*_time[*]}]
set_input_delay {*}$core -max 3.0 $block_ports
set_input_delay {*}$core -min 0.0 $block_ports

# singles port
set_input_delay {*}$core -max 3.4 [get_ports singles_ready]
set_input_delay {*}$core -min 0.0 [get_ports singles_ready]
set_output_delay {*}$core -max 3.4 [get_ports {singles_valid singles_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {singles_valid singles_data[*]}]

# register ring
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data ring_out_frame}]

# scan chains 0 to 7 on core_clk, chain 8 on ring_clk
if {$mode eq "shift"} {
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                               scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$core -max 20.0 $core_scan_in
  set_input_delay {*}$core -min 0.0 $core_scan_in

  set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[8]}]
  set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
}

# The tester reads the scan outputs only while shifting. In func and capture they still follow
# the last register of their chain, so they keep an output delay and a hold check. Chains 0 to 7
# get 1.0 ns there, which the return path from u_part0 through four partitions meets with room.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_out_budget [expr {$mode eq "shift" ? 20.0 : 1.0}]
set_output_delay {*}$core -max $core_scan_out_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# asynchronous inputs
# The raw resets reach only reset synchronizers, here and in each partition after the reset
# feedthroughs of those east of it. The bound of one core period lets an assertion reach them in
# time for the SRAM controls and singles_valid to fall within the three cycles that the interface allows.
set_max_delay -ignore_clock_latency 8.51 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring and core crossings
# In func and shift every path between the two clocks ends in a two-stage synchronizer or in a
# register that loads only after the synchronized handshake. In capture a pulse clocks one domain
# only, and the other clock pulses a 40 ns tester cycle later at the earliest, so a crossing
# launches and captures a tester cycle apart. In every mode the path is bounded to one core period
# and its hold check is dropped. Both clocks on one tester edge would break hold from ring_clk
# into core_clk.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
