include = "signoff/shell_tester.limits.toml"
design = "design.json"

[files]
synth = "build/flow/shell_tester/results/asap7/shell_tester/base/1_2_yosys.v"
def = "build/flow/shell_tester/results/asap7/shell_tester/base/6_final.def"
gds = "build/flow/shell_tester/results/asap7/shell_tester/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/shell_tester_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shell_tester_shift.sdc"]

# Kit memories, with the project's own models in place of the shipped ones
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# The tile, hardened once and placed eight times
[[macro]]
name = "shell_tile"
lef = "build/flow/shell_tile/results/asap7/shell_tile/base/views/shell_tile.lef"
gds = "build/flow/shell_tile/results/asap7/shell_tile/base/6_final.gds"
lib = { slow = "build/flow/shell_tile/results/asap7/shell_tile/base/views/shell_tile_slow.lib", typical = "build/flow/shell_tile/results/asap7/shell_tile/base/views/shell_tile_typical.lib", fast = "build/flow/shell_tile/results/asap7/shell_tile/base/views/shell_tile_fast.lib" }

# Scan chains are stitched after placement; the RTL ties the outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports, which the locked budgets leave out. The ring chain's ports take
# the ring's half period, the core chains the fill port's budget, the widest
# of the core ports.
[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Shift mode, which the locked budgets leave out, keeps the functional
# budgets of every port at the tester's 5 ns period
[[timing.port]]
name = ["ray_*", "pair_*"]
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Reset inputs, each taken through its own three-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, asynchronous to both clocks"
modes = ["func"]

# Configuration, ring to core: request and acknowledge levels, each through
# a two-stage synchronizer that the receiving domain's internal reset clears,
# with the core's own request after its reset
[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.config_request"]
to = ["u_config_port.u_request_sync.stages"]
gated_by = ["u_core_reset.rst_n"]
reason = "the ring's request level of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.acknowledge"]
to = ["u_control_ring.u_acknowledge_sync.stages"]
gated_by = ["u_ring_reset.rst_n"]
reason = "the core's acknowledge level of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.core_request"]
to = ["u_control_ring.u_core_request_sync.stages"]
gated_by = ["u_ring_reset.rst_n"]
reason = "the core's request for a transfer after its own reset"

# The ring holds the settings stable from its request until it sees the
# acknowledge, and the core takes them on its synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_control_ring.config_lane_enable", "u_control_ring.config_default_level"]
to = ["u_config_port.lane_enable", "u_config_port.default_level"]
reason = "held settings, taken when the synchronized request rises"

# Counter snapshots, core to ring, in the same manner
[[crossing]]
scheme = "synchroniser"
from = ["u_event_counters.snapshot_request"]
to = ["u_control_ring.u_snapshot_request_sync.stages"]
gated_by = ["u_ring_reset.rst_n"]
reason = "the core's request level of the snapshot handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.snapshot_acknowledge"]
to = ["u_event_counters.u_acknowledge_sync.stages"]
gated_by = ["u_core_reset.rst_n"]
reason = "the ring's acknowledge level of the snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_event_counters.g_snapshot[*].high", "u_event_counters.g_snapshot[*].low"]
to = ["u_control_ring.snapshot_copy"]
reason = "held counter snapshots, copied when the synchronized request rises"

[power]
workload = "test=workload"
# Take the sustained window that the workload run marks, not the frame loading
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Supply bumps on a 54 um pitch for each rail in both directions. Along each row VDD and VSS bumps alternate, and each
# bump is a 16 um pad over one M9 strap of its own net, fed at three points along the strap. The M9 straps of VDD lie
# at x = 6.86 + 5.4 n um and those of VSS at x = 4.16 + 5.4 n um.
sources.VDD = [
  ["M9", 6.86, 21.0], ["M9", 6.86, 27.0], ["M9", 6.86, 33.0],
  ["M9", 60.86, 21.0], ["M9", 60.86, 27.0], ["M9", 60.86, 33.0],
  ["M9", 114.86, 21.0], ["M9", 114.86, 27.0], ["M9", 114.86, 33.0],
  ["M9", 168.86, 21.0], ["M9", 168.86, 27.0], ["M9", 168.86, 33.0],
  ["M9", 222.86, 21.0], ["M9", 222.86, 27.0], ["M9", 222.86, 33.0],
  ["M9", 276.86, 21.0], ["M9", 276.86, 27.0], ["M9", 276.86, 33.0],
  ["M9", 330.86, 21.0], ["M9", 330.86, 27.0], ["M9", 330.86, 33.0],
  ["M9", 384.86, 21.0], ["M9", 384.86, 27.0], ["M9", 384.86, 33.0],
  ["M9", 438.86, 21.0], ["M9", 438.86, 27.0], ["M9", 438.86, 33.0],
  ["M9", 6.86, 75.0], ["M9", 6.86, 81.0], ["M9", 6.86, 87.0],
  ["M9", 60.86, 75.0], ["M9", 60.86, 81.0], ["M9", 60.86, 87.0],
  ["M9", 114.86, 75.0], ["M9", 114.86, 81.0], ["M9", 114.86, 87.0],
  ["M9", 168.86, 75.0], ["M9", 168.86, 81.0], ["M9", 168.86, 87.0],
  ["M9", 222.86, 75.0], ["M9", 222.86, 81.0], ["M9", 222.86, 87.0],
  ["M9", 276.86, 75.0], ["M9", 276.86, 81.0], ["M9", 276.86, 87.0],
  ["M9", 330.86, 75.0], ["M9", 330.86, 81.0], ["M9", 330.86, 87.0],
  ["M9", 384.86, 75.0], ["M9", 384.86, 81.0], ["M9", 384.86, 87.0],
  ["M9", 438.86, 75.0], ["M9", 438.86, 81.0], ["M9", 438.86, 87.0],
  ["M9", 6.86, 129.0], ["M9", 6.86, 135.0], ["M9", 6.86, 141.0],
  ["M9", 60.86, 129.0], ["M9", 60.86, 135.0], ["M9", 60.86, 141.0],
  ["M9", 114.86, 129.0], ["M9", 114.86, 135.0], ["M9", 114.86, 141.0],
  ["M9", 168.86, 129.0], ["M9", 168.86, 135.0], ["M9", 168.86, 141.0],
  ["M9", 222.86, 129.0], ["M9", 222.86, 135.0], ["M9", 222.86, 141.0],
  ["M9", 276.86, 129.0], ["M9", 276.86, 135.0], ["M9", 276.86, 141.0],
  ["M9", 330.86, 129.0], ["M9", 330.86, 135.0], ["M9", 330.86, 141.0],
  ["M9", 384.86, 129.0], ["M9", 384.86, 135.0], ["M9", 384.86, 141.0],
  ["M9", 438.86, 129.0], ["M9", 438.86, 135.0], ["M9", 438.86, 141.0],
  ["M9", 6.86, 183.0], ["M9", 6.86, 189.0], ["M9", 6.86, 195.0],
  ["M9", 60.86, 183.0], ["M9", 60.86, 189.0], ["M9", 60.86, 195.0],
  ["M9", 114.86, 183.0], ["M9", 114.86, 189.0], ["M9", 114.86, 195.0],
  ["M9", 168.86, 183.0], ["M9", 168.86, 189.0], ["M9", 168.86, 195.0],
  ["M9", 222.86, 183.0], ["M9", 222.86, 189.0], ["M9", 222.86, 195.0],
  ["M9", 276.86, 183.0], ["M9", 276.86, 189.0], ["M9", 276.86, 195.0],
  ["M9", 330.86, 183.0], ["M9", 330.86, 189.0], ["M9", 330.86, 195.0],
  ["M9", 384.86, 183.0], ["M9", 384.86, 189.0], ["M9", 384.86, 195.0],
  ["M9", 438.86, 183.0], ["M9", 438.86, 189.0], ["M9", 438.86, 195.0],
  ["M9", 6.86, 237.0], ["M9", 6.86, 243.0], ["M9", 6.86, 249.0],
  ["M9", 60.86, 237.0], ["M9", 60.86, 243.0], ["M9", 60.86, 249.0],
  ["M9", 114.86, 237.0], ["M9", 114.86, 243.0], ["M9", 114.86, 249.0],
  ["M9", 168.86, 237.0], ["M9", 168.86, 243.0], ["M9", 168.86, 249.0],
  ["M9", 222.86, 237.0], ["M9", 222.86, 243.0], ["M9", 222.86, 249.0],
  ["M9", 276.86, 237.0], ["M9", 276.86, 243.0], ["M9", 276.86, 249.0],
  ["M9", 330.86, 237.0], ["M9", 330.86, 243.0], ["M9", 330.86, 249.0],
  ["M9", 384.86, 237.0], ["M9", 384.86, 243.0], ["M9", 384.86, 249.0],
  ["M9", 438.86, 237.0], ["M9", 438.86, 243.0], ["M9", 438.86, 249.0],
  ["M9", 6.86, 291.0], ["M9", 6.86, 297.0], ["M9", 6.86, 303.0],
  ["M9", 60.86, 291.0], ["M9", 60.86, 297.0], ["M9", 60.86, 303.0],
  ["M9", 114.86, 291.0], ["M9", 114.86, 297.0], ["M9", 114.86, 303.0],
  ["M9", 168.86, 291.0], ["M9", 168.86, 297.0], ["M9", 168.86, 303.0],
  ["M9", 222.86, 291.0], ["M9", 222.86, 297.0], ["M9", 222.86, 303.0],
  ["M9", 276.86, 291.0], ["M9", 276.86, 297.0], ["M9", 276.86, 303.0],
  ["M9", 330.86, 291.0], ["M9", 330.86, 297.0], ["M9", 330.86, 303.0],
  ["M9", 384.86, 291.0], ["M9", 384.86, 297.0], ["M9", 384.86, 303.0],
  ["M9", 438.86, 291.0], ["M9", 438.86, 297.0], ["M9", 438.86, 303.0],
]
sources.VSS = [
  ["M9", 31.16, 21.0], ["M9", 31.16, 27.0], ["M9", 31.16, 33.0],
  ["M9", 85.16, 21.0], ["M9", 85.16, 27.0], ["M9", 85.16, 33.0],
  ["M9", 139.16, 21.0], ["M9", 139.16, 27.0], ["M9", 139.16, 33.0],
  ["M9", 193.16, 21.0], ["M9", 193.16, 27.0], ["M9", 193.16, 33.0],
  ["M9", 247.16, 21.0], ["M9", 247.16, 27.0], ["M9", 247.16, 33.0],
  ["M9", 301.16, 21.0], ["M9", 301.16, 27.0], ["M9", 301.16, 33.0],
  ["M9", 355.16, 21.0], ["M9", 355.16, 27.0], ["M9", 355.16, 33.0],
  ["M9", 409.16, 21.0], ["M9", 409.16, 27.0], ["M9", 409.16, 33.0],
  ["M9", 463.16, 21.0], ["M9", 463.16, 27.0], ["M9", 463.16, 33.0],
  ["M9", 31.16, 75.0], ["M9", 31.16, 81.0], ["M9", 31.16, 87.0],
  ["M9", 85.16, 75.0], ["M9", 85.16, 81.0], ["M9", 85.16, 87.0],
  ["M9", 139.16, 75.0], ["M9", 139.16, 81.0], ["M9", 139.16, 87.0],
  ["M9", 193.16, 75.0], ["M9", 193.16, 81.0], ["M9", 193.16, 87.0],
  ["M9", 247.16, 75.0], ["M9", 247.16, 81.0], ["M9", 247.16, 87.0],
  ["M9", 301.16, 75.0], ["M9", 301.16, 81.0], ["M9", 301.16, 87.0],
  ["M9", 355.16, 75.0], ["M9", 355.16, 81.0], ["M9", 355.16, 87.0],
  ["M9", 409.16, 75.0], ["M9", 409.16, 81.0], ["M9", 409.16, 87.0],
  ["M9", 463.16, 75.0], ["M9", 463.16, 81.0], ["M9", 463.16, 87.0],
  ["M9", 31.16, 129.0], ["M9", 31.16, 135.0], ["M9", 31.16, 141.0],
  ["M9", 85.16, 129.0], ["M9", 85.16, 135.0], ["M9", 85.16, 141.0],
  ["M9", 139.16, 129.0], ["M9", 139.16, 135.0], ["M9", 139.16, 141.0],
  ["M9", 193.16, 129.0], ["M9", 193.16, 135.0], ["M9", 193.16, 141.0],
  ["M9", 247.16, 129.0], ["M9", 247.16, 135.0], ["M9", 247.16, 141.0],
  ["M9", 301.16, 129.0], ["M9", 301.16, 135.0], ["M9", 301.16, 141.0],
  ["M9", 355.16, 129.0], ["M9", 355.16, 135.0], ["M9", 355.16, 141.0],
  ["M9", 409.16, 129.0], ["M9", 409.16, 135.0], ["M9", 409.16, 141.0],
  ["M9", 463.16, 129.0], ["M9", 463.16, 135.0], ["M9", 463.16, 141.0],
  ["M9", 31.16, 183.0], ["M9", 31.16, 189.0], ["M9", 31.16, 195.0],
  ["M9", 85.16, 183.0], ["M9", 85.16, 189.0], ["M9", 85.16, 195.0],
  ["M9", 139.16, 183.0], ["M9", 139.16, 189.0], ["M9", 139.16, 195.0],
  ["M9", 193.16, 183.0], ["M9", 193.16, 189.0], ["M9", 193.16, 195.0],
  ["M9", 247.16, 183.0], ["M9", 247.16, 189.0], ["M9", 247.16, 195.0],
  ["M9", 301.16, 183.0], ["M9", 301.16, 189.0], ["M9", 301.16, 195.0],
  ["M9", 355.16, 183.0], ["M9", 355.16, 189.0], ["M9", 355.16, 195.0],
  ["M9", 409.16, 183.0], ["M9", 409.16, 189.0], ["M9", 409.16, 195.0],
  ["M9", 463.16, 183.0], ["M9", 463.16, 189.0], ["M9", 463.16, 195.0],
  ["M9", 31.16, 237.0], ["M9", 31.16, 243.0], ["M9", 31.16, 249.0],
  ["M9", 85.16, 237.0], ["M9", 85.16, 243.0], ["M9", 85.16, 249.0],
  ["M9", 139.16, 237.0], ["M9", 139.16, 243.0], ["M9", 139.16, 249.0],
  ["M9", 193.16, 237.0], ["M9", 193.16, 243.0], ["M9", 193.16, 249.0],
  ["M9", 247.16, 237.0], ["M9", 247.16, 243.0], ["M9", 247.16, 249.0],
  ["M9", 301.16, 237.0], ["M9", 301.16, 243.0], ["M9", 301.16, 249.0],
  ["M9", 355.16, 237.0], ["M9", 355.16, 243.0], ["M9", 355.16, 249.0],
  ["M9", 409.16, 237.0], ["M9", 409.16, 243.0], ["M9", 409.16, 249.0],
  ["M9", 463.16, 237.0], ["M9", 463.16, 243.0], ["M9", 463.16, 249.0],
  ["M9", 31.16, 291.0], ["M9", 31.16, 297.0], ["M9", 31.16, 303.0],
  ["M9", 85.16, 291.0], ["M9", 85.16, 297.0], ["M9", 85.16, 303.0],
  ["M9", 139.16, 291.0], ["M9", 139.16, 297.0], ["M9", 139.16, 303.0],
  ["M9", 193.16, 291.0], ["M9", 193.16, 297.0], ["M9", 193.16, 303.0],
  ["M9", 247.16, 291.0], ["M9", 247.16, 297.0], ["M9", 247.16, 303.0],
  ["M9", 301.16, 291.0], ["M9", 301.16, 297.0], ["M9", 301.16, 303.0],
  ["M9", 355.16, 291.0], ["M9", 355.16, 297.0], ["M9", 355.16, 303.0],
  ["M9", 409.16, 291.0], ["M9", 409.16, 297.0], ["M9", 409.16, 303.0],
  ["M9", 463.16, 291.0], ["M9", 463.16, 297.0], ["M9", 463.16, 303.0],
]
