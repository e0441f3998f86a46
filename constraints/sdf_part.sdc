# sdf_part constraints, modes func, shift and capture

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "sdf_part.sdc: unknown mode $mode"
}

# clocks
# Capture keeps the functional core period, so that a launch and capture pair of core_clk pulses is
# timed as in operation.
set core_period [expr {$mode eq "shift" ? 40.0 : 8.51}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Timing views are written with SDC_VIEWS set. A driving cell would be counted into every arc of a
# view and again at the top, and the forwarded clock below would give the view an arc from
# ring_clk_fwd to itself, which the top can't follow.
set for_views [info exists ::env(SDC_VIEWS)]

# The ring clock leaves the west edge for the next partition, so it is declared on the output
# port as a forwarded clock rather than left as a clock net that ends at a port.
if {!$for_views} {
  create_generated_clock -name ring_clk_fwd -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_fwd]
}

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
}

# port drivers and loads
if {!$for_views} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# block ports, south edge
set block_ports [get_ports {blk0_* blk1_*}]
set_input_delay {*}$core -max 3.3 $block_ports
set_input_delay {*}$core -min -0.15 $block_ports

# lanes and credits, across abutment
set abutment_inputs [get_ports {lane_in_valid* lane_in_data* credit_in*}]
set_input_delay {*}$core -max 4.2 $abutment_inputs
set_input_delay {*}$core -min 0.0 $abutment_inputs

set abutment_outputs [get_ports {lane_out_valid* lane_out_data* credit_fwd*}]
set_output_delay {*}$core -max 4.2 $abutment_outputs
set_output_delay {*}$core -min -0.1 $abutment_outputs

# register ring
set ring_inputs [get_ports {ring_in_data ring_in_frame ring_ret_in_data ring_ret_in_frame}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs

set_output_delay {*}$ring -max 20.0 [get_ports {ring_fwd_data ring_fwd_frame}]
set_output_delay {*}$ring -min -2.0 [get_ports {ring_fwd_data ring_fwd_frame}]

set_output_delay {*}$ring -max 22.0 [get_ports {ring_ret_out_data ring_ret_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_ret_out_data ring_ret_out_frame}]

# scan chains 0 to 7 on core_clk, chain 8 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_in_budget [expr {$mode eq "shift" ? 20.0 : 4.2}]
set_input_delay {*}$core -max $scan_in_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in

set core_scan_out [get_ports {scan_fwd_out[0] scan_fwd_out[1] scan_fwd_out[2] scan_fwd_out[3]
                               scan_fwd_out[4] scan_fwd_out[5] scan_fwd_out[6] scan_fwd_out[7]}]
set scan_out_budget [expr {$mode eq "shift" ? 25.0 : 4.2}]
set_output_delay {*}$core -max $scan_out_budget $core_scan_out
set_output_delay {*}$core -min -0.1 $core_scan_out

set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 25.0 [get_ports {scan_fwd_out[8]}]
set_output_delay {*}$ring -min -2.0 [get_ports {scan_fwd_out[8]}]

# feedthroughs, east to west
# These run from port to port with no register, so each has a bounded delay in place of a port budget.
set_max_delay 1.0 -from [get_ports {core_clk_slot[0]}] -to [get_ports core_clk_fwd]
set_max_delay 1.0 -from [get_ports {core_clk_slot[1]}] -to [get_ports {core_clk_slot_fwd[0]}]
set_max_delay 1.0 -from [get_ports {core_clk_slot[2]}] -to [get_ports {core_clk_slot_fwd[1]}]
set_max_delay 1.0 -from [get_ports core_rst_n] -to [get_ports core_rst_n_fwd]
set_max_delay 1.0 -from [get_ports ring_rst_n] -to [get_ports ring_rst_n_fwd]
set_max_delay 1.0 -from [get_ports {part_id[*]}] -to [get_ports {part_id_fwd[*]}]

# The forwarded clocks drive the clock tree of the next partition, whose own sign-off assumes the edge
# of a small buffer.
set_max_transition 0.2 [get_ports {core_clk_fwd core_clk_slot_fwd[0] core_clk_slot_fwd[1] ring_clk_fwd}]

# feedthrough, west to east
# The scan return path passes the partition without a register.
set_max_delay 1.0 -from [get_ports scan_ret_in*] -to [get_ports scan_ret_out*]

# asynchronous inputs
# The raw resets reach only their synchronizers, and part_id is a strap that changes only with the
# power off. The 4.0 ns leave room for three reset feedthroughs and the top's wiring within the
# top's bound of one core period.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {core_rst_n ring_rst_n part_id[*]}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n part_id[*]}]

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
