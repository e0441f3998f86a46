# Kernite-SDF top level: implementation settings
include = "signoff/sdf_top.limits.toml"
design = "build/eco/design.json"

[vars]
build = "build/sdf_top"
part = "build/sdf_part"

[files]
synth = "$build/synth/sdf_top.v"
def = "$build/final/sdf_top.def"
gds = "$build/final/sdf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdf_top.sdc"]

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

[[macro]]
name = "sdf_part"
lef = "$part/views/sdf_part.lef"
gds = "$part/final/sdf_part.gds"
lib = { slow = "$part/views/sdf_part_slow.lib", typical = "$part/views/sdf_part_typ.lib", fast = "$part/views/sdf_part_fast.lib" }

# The functional ports keep their budgets in shift mode too, since their registers still check
# their data pins there.
[[timing.port]]
name = "blk*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "singles_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# In func the tester does not read the scan outputs, but they are still timed against their chain's clock.
[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# clock-domain crossings of the top's own logic; the partitions' are listed in their configuration
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_part*.core_rst_n", "u_part*.ring_rst_n"]
modes = ["func"]
reason = "raw resets into the partitions, which synchronize them inside and are held to the reset scheme by their own sign-off"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through a two-stage synchronizer in each domain, and taken at one edge from a two-stage copy by the registers that feed one which takes the reset later or not at all"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_port.req_toggle"]
reason = "ring to core request toggle of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port.cmd_addr", "u_ring.u_port.cmd_write", "u_ring.u_port.cmd_wdata"]
reason = "request fields, loaded by a frame and held with no reset until the next one, and loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_port.ack_toggle"]
reason = "core to ring acknowledge toggle of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port.core_rdata_q"]
reason = "read data, held by the core side with no reset until the next answer and loaded on the synchronized acknowledge"
