# Kernite-SDF partition: implementation settings
include = ["signoff/sdf_part.limits.toml", "signoff/sdf_part.feed.toml"]
design = "build/eco/sdf_part.json"

[vars]
build = "build/sdf_part"

[files]
synth = "$build/synth/sdf_part.v"
def = "$build/final/sdf_part.def"
gds = "$build/final/sdf_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdf_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdf_part.sdc"]

# Power is judged over the workload run's steady window of sustained throughput, which the
# bench prints (Kernite-SDF specification, section Power).
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets, derived in Kernite-SDF timing constraints, section Port budgets. Every port is
# driven by a small buffer and loaded with 20 fF, as at the top.
[[timing.port]]
name = "blk*"
input_ns = [-0.15, 3.3]

[[timing.port]]
name = "lane_in_*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "credit_in*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "lane_out_*"
output_ns = [-0.1, 4.2]

[[timing.port]]
name = "credit_fwd*"
output_ns = [-0.1, 4.2]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_ret_in_*"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_fwd_*"
output_ns = [-2.0, 20.0]

[[timing.port]]
name = "ring_ret_out_*"
output_ns = [0.0, 22.0]

[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_fwd_out[8]"
output_ns = [-2.0, 25.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_fwd_out*"
modes = ["func"]
output_ns = [-0.1, 4.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_fwd_out*"
modes = ["shift"]
output_ns = [-0.1, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_fwd_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["core_clk_slot_fwd[2]", "credit_fwd[3]"]
reason = "the clock slot and credit slot that fall off the west end are driven low"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through a two-stage synchronizer in each domain, and taken at one edge from a two-stage copy by the registers that feed one which takes the reset later or not at all"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_port.req_toggle"]
reason = "ring to core request toggle of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_port.cmd_addr", "u_node.u_port.cmd_write", "u_node.u_port.cmd_wdata"]
reason = "request fields, loaded by a frame and held with no reset until the next one, and loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_port.ack_toggle"]
reason = "core to ring acknowledge toggle of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_port.core_rdata_q"]
reason = "read data, held by the core side with no reset until the next answer and loaded on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "partition number strap, tied at the top and passed on through the partitions"

# Each spare set's run of its scan chain ends on a lockup latch, clocked by the set's gated clock
# (Kernite-SDF partition floorplan, section Spare cells).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the exits of the spare sets' scan runs, transparent while the set's clock is low"
