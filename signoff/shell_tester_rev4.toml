include = "signoff/shell_tester_rev4.limits.toml"
design = "designs/shell_tester_eco1.json"

# The layout variant judged and the tile's variant that it places: the fourth bases, or trials of the grade
# (-D variant=... -D tile=...)
[vars]
variant = "rev4"
tile = "rev4"
period = "625"
period_ns = "0.625"

# ECO 1's patched sources synthesized again at the grade's period, laid out with release 1.0's pins held and the
# spare modules placed, around the tile's fourth base
[files]
synth = "build/flow/shell_tester/results/asap7/shell_tester/$variant/1_2_yosys.v"
def = "build/flow/shell_tester/results/asap7/shell_tester/$variant/6_final.def"
gds = "build/flow/shell_tester/results/asap7/shell_tester/$variant/6_final.gds"

# The parent sees the same block as release 1.0: outline, ports, pin shapes and pin order are held
[frozen]
start = "build/flow/shell_tester/results/asap7/shell_tester/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade's layout of the top with release 3.0's function, which the parent places without change"

# The grade's period, 625 ps (1.6 GHz) at SS, and its full-load power of the whole macro at TT over the workload
# window: release 2.0's energy per pair (322.74 mW at 680 ps, 219.5 pJ) at 625 ps. Both were set before the first
# sign-off run of this configuration.
[[goal]]
figure = "period_ns"
max = 0.625

[[goal]]
figure = "power_mw"
max = 351.1

[[mode]]
name = "func"
sdc = ["flow/constraints/shell_tester_func_grade.sdc"]
vars = { CORE_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shell_tester_shift.sdc"]

# Kit memories, with the project's own models in place of the shipped ones
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/rtl/sim/fakeram7_64x256.sv"]

# The tile's fourth base, with the power of its own sign-off run
[[macro]]
name = "shell_tile"
lef = "build/flow/shell_tile/results/asap7/shell_tile/$tile/views/shell_tile.lef"
gds = "build/flow/shell_tile/results/asap7/shell_tile/$tile/6_final.gds"
lib = { slow = "build/flow/shell_tile/results/asap7/shell_tile/$tile/views/shell_tile_slow.lib", typical = "build/flow/shell_tile/results/asap7/shell_tile/$tile/views/shell_tile_typical.lib", fast = "build/flow/shell_tile/results/asap7/shell_tile/$tile/views/shell_tile_fast.lib" }
report = "build/signoff/shell_tile_$tile/report.json"

# Scan chains are stitched after placement; the RTL ties the outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports, which the locked budgets leave out. The ring chain's ports take
# the ring's half period. The core chains carry data only in shift mode,
# where they take half the tester's period; in functional mode scan_en is
# held low and they take 5% of the period outside.
[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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

# In shift mode the ring's reset is a timed input of the tester, and only the
# core's reset stays asynchronous
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core's outside reset pin, asynchronous to the tester's clock in shift mode"
modes = ["shift"]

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

# The workload runs at the grade's period, as sign-off times it
[power]
workload = "test=workload +period_ns=$period_ns"
# Take the sustained window that the workload run marks, not the frame loading
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Begin of the supply feed points, generated by scripts/supply_points.py from the top's bump plan
# A pad of 16 um at each bump joins the three M9 straps of its own net under it, and each of those
# straps is fed at three points. Bump rows lie 27 um apart and VDD and VSS alternate along a row,
# 24.3 and 29.7 um apart. The nets swap places from one row to the next.
sources.VDD = [
  ["M9", 6.86, 21.0], ["M9", 6.86, 27.0], ["M9", 6.86, 33.0], ["M9", 12.26, 21.0], ["M9", 12.26, 27.0], ["M9", 12.26, 33.0], ["M9", 17.66, 21.0], ["M9", 17.66, 27.0], ["M9", 17.66, 33.0],
  ["M9", 60.86, 21.0], ["M9", 60.86, 27.0], ["M9", 60.86, 33.0], ["M9", 66.26, 21.0], ["M9", 66.26, 27.0], ["M9", 66.26, 33.0], ["M9", 71.66, 21.0], ["M9", 71.66, 27.0], ["M9", 71.66, 33.0],
  ["M9", 114.86, 21.0], ["M9", 114.86, 27.0], ["M9", 114.86, 33.0], ["M9", 120.26, 21.0], ["M9", 120.26, 27.0], ["M9", 120.26, 33.0], ["M9", 125.66, 21.0], ["M9", 125.66, 27.0], ["M9", 125.66, 33.0],
  ["M9", 168.86, 21.0], ["M9", 168.86, 27.0], ["M9", 168.86, 33.0], ["M9", 174.26, 21.0], ["M9", 174.26, 27.0], ["M9", 174.26, 33.0], ["M9", 179.66, 21.0], ["M9", 179.66, 27.0], ["M9", 179.66, 33.0],
  ["M9", 222.86, 21.0], ["M9", 222.86, 27.0], ["M9", 222.86, 33.0], ["M9", 228.26, 21.0], ["M9", 228.26, 27.0], ["M9", 228.26, 33.0], ["M9", 233.66, 21.0], ["M9", 233.66, 27.0], ["M9", 233.66, 33.0],
  ["M9", 276.86, 21.0], ["M9", 276.86, 27.0], ["M9", 276.86, 33.0], ["M9", 282.26, 21.0], ["M9", 282.26, 27.0], ["M9", 282.26, 33.0], ["M9", 287.66, 21.0], ["M9", 287.66, 27.0], ["M9", 287.66, 33.0],
  ["M9", 330.86, 21.0], ["M9", 330.86, 27.0], ["M9", 330.86, 33.0], ["M9", 336.26, 21.0], ["M9", 336.26, 27.0], ["M9", 336.26, 33.0], ["M9", 341.66, 21.0], ["M9", 341.66, 27.0], ["M9", 341.66, 33.0],
  ["M9", 384.86, 21.0], ["M9", 384.86, 27.0], ["M9", 384.86, 33.0], ["M9", 390.26, 21.0], ["M9", 390.26, 27.0], ["M9", 390.26, 33.0], ["M9", 395.66, 21.0], ["M9", 395.66, 27.0], ["M9", 395.66, 33.0],
  ["M9", 438.86, 21.0], ["M9", 438.86, 27.0], ["M9", 438.86, 33.0], ["M9", 444.26, 21.0], ["M9", 444.26, 27.0], ["M9", 444.26, 33.0], ["M9", 449.66, 21.0], ["M9", 449.66, 27.0], ["M9", 449.66, 33.0],
  ["M9", 28.46, 48.0], ["M9", 28.46, 54.0], ["M9", 28.46, 60.0], ["M9", 33.86, 48.0], ["M9", 33.86, 54.0], ["M9", 33.86, 60.0], ["M9", 39.26, 48.0], ["M9", 39.26, 54.0], ["M9", 39.26, 60.0],
  ["M9", 82.46, 48.0], ["M9", 82.46, 54.0], ["M9", 82.46, 60.0], ["M9", 87.86, 48.0], ["M9", 87.86, 54.0], ["M9", 87.86, 60.0], ["M9", 93.26, 48.0], ["M9", 93.26, 54.0], ["M9", 93.26, 60.0],
  ["M9", 136.46, 48.0], ["M9", 136.46, 54.0], ["M9", 136.46, 60.0], ["M9", 141.86, 48.0], ["M9", 141.86, 54.0], ["M9", 141.86, 60.0], ["M9", 147.26, 48.0], ["M9", 147.26, 54.0], ["M9", 147.26, 60.0],
  ["M9", 190.46, 48.0], ["M9", 190.46, 54.0], ["M9", 190.46, 60.0], ["M9", 195.86, 48.0], ["M9", 195.86, 54.0], ["M9", 195.86, 60.0], ["M9", 201.26, 48.0], ["M9", 201.26, 54.0], ["M9", 201.26, 60.0],
  ["M9", 244.46, 48.0], ["M9", 244.46, 54.0], ["M9", 244.46, 60.0], ["M9", 249.86, 48.0], ["M9", 249.86, 54.0], ["M9", 249.86, 60.0], ["M9", 255.26, 48.0], ["M9", 255.26, 54.0], ["M9", 255.26, 60.0],
  ["M9", 298.46, 48.0], ["M9", 298.46, 54.0], ["M9", 298.46, 60.0], ["M9", 303.86, 48.0], ["M9", 303.86, 54.0], ["M9", 303.86, 60.0], ["M9", 309.26, 48.0], ["M9", 309.26, 54.0], ["M9", 309.26, 60.0],
  ["M9", 352.46, 48.0], ["M9", 352.46, 54.0], ["M9", 352.46, 60.0], ["M9", 357.86, 48.0], ["M9", 357.86, 54.0], ["M9", 357.86, 60.0], ["M9", 363.26, 48.0], ["M9", 363.26, 54.0], ["M9", 363.26, 60.0],
  ["M9", 406.46, 48.0], ["M9", 406.46, 54.0], ["M9", 406.46, 60.0], ["M9", 411.86, 48.0], ["M9", 411.86, 54.0], ["M9", 411.86, 60.0], ["M9", 417.26, 48.0], ["M9", 417.26, 54.0], ["M9", 417.26, 60.0],
  ["M9", 6.86, 75.0], ["M9", 6.86, 81.0], ["M9", 6.86, 87.0], ["M9", 12.26, 75.0], ["M9", 12.26, 81.0], ["M9", 12.26, 87.0], ["M9", 17.66, 75.0], ["M9", 17.66, 81.0], ["M9", 17.66, 87.0],
  ["M9", 60.86, 75.0], ["M9", 60.86, 81.0], ["M9", 60.86, 87.0], ["M9", 66.26, 75.0], ["M9", 66.26, 81.0], ["M9", 66.26, 87.0], ["M9", 71.66, 75.0], ["M9", 71.66, 81.0], ["M9", 71.66, 87.0],
  ["M9", 114.86, 75.0], ["M9", 114.86, 81.0], ["M9", 114.86, 87.0], ["M9", 120.26, 75.0], ["M9", 120.26, 81.0], ["M9", 120.26, 87.0], ["M9", 125.66, 75.0], ["M9", 125.66, 81.0], ["M9", 125.66, 87.0],
  ["M9", 168.86, 75.0], ["M9", 168.86, 81.0], ["M9", 168.86, 87.0], ["M9", 174.26, 75.0], ["M9", 174.26, 81.0], ["M9", 174.26, 87.0], ["M9", 179.66, 75.0], ["M9", 179.66, 81.0], ["M9", 179.66, 87.0],
  ["M9", 222.86, 75.0], ["M9", 222.86, 81.0], ["M9", 222.86, 87.0], ["M9", 228.26, 75.0], ["M9", 228.26, 81.0], ["M9", 228.26, 87.0], ["M9", 233.66, 75.0], ["M9", 233.66, 81.0], ["M9", 233.66, 87.0],
  ["M9", 276.86, 75.0], ["M9", 276.86, 81.0], ["M9", 276.86, 87.0], ["M9", 282.26, 75.0], ["M9", 282.26, 81.0], ["M9", 282.26, 87.0], ["M9", 287.66, 75.0], ["M9", 287.66, 81.0], ["M9", 287.66, 87.0],
  ["M9", 330.86, 75.0], ["M9", 330.86, 81.0], ["M9", 330.86, 87.0], ["M9", 336.26, 75.0], ["M9", 336.26, 81.0], ["M9", 336.26, 87.0], ["M9", 341.66, 75.0], ["M9", 341.66, 81.0], ["M9", 341.66, 87.0],
  ["M9", 384.86, 75.0], ["M9", 384.86, 81.0], ["M9", 384.86, 87.0], ["M9", 390.26, 75.0], ["M9", 390.26, 81.0], ["M9", 390.26, 87.0], ["M9", 395.66, 75.0], ["M9", 395.66, 81.0], ["M9", 395.66, 87.0],
  ["M9", 438.86, 75.0], ["M9", 438.86, 81.0], ["M9", 438.86, 87.0], ["M9", 444.26, 75.0], ["M9", 444.26, 81.0], ["M9", 444.26, 87.0], ["M9", 449.66, 75.0], ["M9", 449.66, 81.0], ["M9", 449.66, 87.0],
  ["M9", 28.46, 102.0], ["M9", 28.46, 108.0], ["M9", 28.46, 114.0], ["M9", 33.86, 102.0], ["M9", 33.86, 108.0], ["M9", 33.86, 114.0], ["M9", 39.26, 102.0], ["M9", 39.26, 108.0], ["M9", 39.26, 114.0],
  ["M9", 82.46, 102.0], ["M9", 82.46, 108.0], ["M9", 82.46, 114.0], ["M9", 87.86, 102.0], ["M9", 87.86, 108.0], ["M9", 87.86, 114.0], ["M9", 93.26, 102.0], ["M9", 93.26, 108.0], ["M9", 93.26, 114.0],
  ["M9", 136.46, 102.0], ["M9", 136.46, 108.0], ["M9", 136.46, 114.0], ["M9", 141.86, 102.0], ["M9", 141.86, 108.0], ["M9", 141.86, 114.0], ["M9", 147.26, 102.0], ["M9", 147.26, 108.0], ["M9", 147.26, 114.0],
  ["M9", 190.46, 102.0], ["M9", 190.46, 108.0], ["M9", 190.46, 114.0], ["M9", 195.86, 102.0], ["M9", 195.86, 108.0], ["M9", 195.86, 114.0], ["M9", 201.26, 102.0], ["M9", 201.26, 108.0], ["M9", 201.26, 114.0],
  ["M9", 244.46, 102.0], ["M9", 244.46, 108.0], ["M9", 244.46, 114.0], ["M9", 249.86, 102.0], ["M9", 249.86, 108.0], ["M9", 249.86, 114.0], ["M9", 255.26, 102.0], ["M9", 255.26, 108.0], ["M9", 255.26, 114.0],
  ["M9", 298.46, 102.0], ["M9", 298.46, 108.0], ["M9", 298.46, 114.0], ["M9", 303.86, 102.0], ["M9", 303.86, 108.0], ["M9", 303.86, 114.0], ["M9", 309.26, 102.0], ["M9", 309.26, 108.0], ["M9", 309.26, 114.0],
  ["M9", 352.46, 102.0], ["M9", 352.46, 108.0], ["M9", 352.46, 114.0], ["M9", 357.86, 102.0], ["M9", 357.86, 108.0], ["M9", 357.86, 114.0], ["M9", 363.26, 102.0], ["M9", 363.26, 108.0], ["M9", 363.26, 114.0],
  ["M9", 406.46, 102.0], ["M9", 406.46, 108.0], ["M9", 406.46, 114.0], ["M9", 411.86, 102.0], ["M9", 411.86, 108.0], ["M9", 411.86, 114.0], ["M9", 417.26, 102.0], ["M9", 417.26, 108.0], ["M9", 417.26, 114.0],
  ["M9", 6.86, 129.0], ["M9", 6.86, 135.0], ["M9", 6.86, 141.0], ["M9", 12.26, 129.0], ["M9", 12.26, 135.0], ["M9", 12.26, 141.0], ["M9", 17.66, 129.0], ["M9", 17.66, 135.0], ["M9", 17.66, 141.0],
  ["M9", 60.86, 129.0], ["M9", 60.86, 135.0], ["M9", 60.86, 141.0], ["M9", 66.26, 129.0], ["M9", 66.26, 135.0], ["M9", 66.26, 141.0], ["M9", 71.66, 129.0], ["M9", 71.66, 135.0], ["M9", 71.66, 141.0],
  ["M9", 114.86, 129.0], ["M9", 114.86, 135.0], ["M9", 114.86, 141.0], ["M9", 120.26, 129.0], ["M9", 120.26, 135.0], ["M9", 120.26, 141.0], ["M9", 125.66, 129.0], ["M9", 125.66, 135.0], ["M9", 125.66, 141.0],
  ["M9", 168.86, 129.0], ["M9", 168.86, 135.0], ["M9", 168.86, 141.0], ["M9", 174.26, 129.0], ["M9", 174.26, 135.0], ["M9", 174.26, 141.0], ["M9", 179.66, 129.0], ["M9", 179.66, 135.0], ["M9", 179.66, 141.0],
  ["M9", 222.86, 129.0], ["M9", 222.86, 135.0], ["M9", 222.86, 141.0], ["M9", 228.26, 129.0], ["M9", 228.26, 135.0], ["M9", 228.26, 141.0], ["M9", 233.66, 129.0], ["M9", 233.66, 135.0], ["M9", 233.66, 141.0],
  ["M9", 276.86, 129.0], ["M9", 276.86, 135.0], ["M9", 276.86, 141.0], ["M9", 282.26, 129.0], ["M9", 282.26, 135.0], ["M9", 282.26, 141.0], ["M9", 287.66, 129.0], ["M9", 287.66, 135.0], ["M9", 287.66, 141.0],
  ["M9", 330.86, 129.0], ["M9", 330.86, 135.0], ["M9", 330.86, 141.0], ["M9", 336.26, 129.0], ["M9", 336.26, 135.0], ["M9", 336.26, 141.0], ["M9", 341.66, 129.0], ["M9", 341.66, 135.0], ["M9", 341.66, 141.0],
  ["M9", 384.86, 129.0], ["M9", 384.86, 135.0], ["M9", 384.86, 141.0], ["M9", 390.26, 129.0], ["M9", 390.26, 135.0], ["M9", 390.26, 141.0], ["M9", 395.66, 129.0], ["M9", 395.66, 135.0], ["M9", 395.66, 141.0],
  ["M9", 438.86, 129.0], ["M9", 438.86, 135.0], ["M9", 438.86, 141.0], ["M9", 444.26, 129.0], ["M9", 444.26, 135.0], ["M9", 444.26, 141.0], ["M9", 449.66, 129.0], ["M9", 449.66, 135.0], ["M9", 449.66, 141.0],
  ["M9", 28.46, 156.0], ["M9", 28.46, 162.0], ["M9", 28.46, 168.0], ["M9", 33.86, 156.0], ["M9", 33.86, 162.0], ["M9", 33.86, 168.0], ["M9", 39.26, 156.0], ["M9", 39.26, 162.0], ["M9", 39.26, 168.0],
  ["M9", 82.46, 156.0], ["M9", 82.46, 162.0], ["M9", 82.46, 168.0], ["M9", 87.86, 156.0], ["M9", 87.86, 162.0], ["M9", 87.86, 168.0], ["M9", 93.26, 156.0], ["M9", 93.26, 162.0], ["M9", 93.26, 168.0],
  ["M9", 136.46, 156.0], ["M9", 136.46, 162.0], ["M9", 136.46, 168.0], ["M9", 141.86, 156.0], ["M9", 141.86, 162.0], ["M9", 141.86, 168.0], ["M9", 147.26, 156.0], ["M9", 147.26, 162.0], ["M9", 147.26, 168.0],
  ["M9", 190.46, 156.0], ["M9", 190.46, 162.0], ["M9", 190.46, 168.0], ["M9", 195.86, 156.0], ["M9", 195.86, 162.0], ["M9", 195.86, 168.0], ["M9", 201.26, 156.0], ["M9", 201.26, 162.0], ["M9", 201.26, 168.0],
  ["M9", 244.46, 156.0], ["M9", 244.46, 162.0], ["M9", 244.46, 168.0], ["M9", 249.86, 156.0], ["M9", 249.86, 162.0], ["M9", 249.86, 168.0], ["M9", 255.26, 156.0], ["M9", 255.26, 162.0], ["M9", 255.26, 168.0],
  ["M9", 298.46, 156.0], ["M9", 298.46, 162.0], ["M9", 298.46, 168.0], ["M9", 303.86, 156.0], ["M9", 303.86, 162.0], ["M9", 303.86, 168.0], ["M9", 309.26, 156.0], ["M9", 309.26, 162.0], ["M9", 309.26, 168.0],
  ["M9", 352.46, 156.0], ["M9", 352.46, 162.0], ["M9", 352.46, 168.0], ["M9", 357.86, 156.0], ["M9", 357.86, 162.0], ["M9", 357.86, 168.0], ["M9", 363.26, 156.0], ["M9", 363.26, 162.0], ["M9", 363.26, 168.0],
  ["M9", 406.46, 156.0], ["M9", 406.46, 162.0], ["M9", 406.46, 168.0], ["M9", 411.86, 156.0], ["M9", 411.86, 162.0], ["M9", 411.86, 168.0], ["M9", 417.26, 156.0], ["M9", 417.26, 162.0], ["M9", 417.26, 168.0],
  ["M9", 6.86, 183.0], ["M9", 6.86, 189.0], ["M9", 6.86, 195.0], ["M9", 12.26, 183.0], ["M9", 12.26, 189.0], ["M9", 12.26, 195.0], ["M9", 17.66, 183.0], ["M9", 17.66, 189.0], ["M9", 17.66, 195.0],
  ["M9", 60.86, 183.0], ["M9", 60.86, 189.0], ["M9", 60.86, 195.0], ["M9", 66.26, 183.0], ["M9", 66.26, 189.0], ["M9", 66.26, 195.0], ["M9", 71.66, 183.0], ["M9", 71.66, 189.0], ["M9", 71.66, 195.0],
  ["M9", 114.86, 183.0], ["M9", 114.86, 189.0], ["M9", 114.86, 195.0], ["M9", 120.26, 183.0], ["M9", 120.26, 189.0], ["M9", 120.26, 195.0], ["M9", 125.66, 183.0], ["M9", 125.66, 189.0], ["M9", 125.66, 195.0],
  ["M9", 168.86, 183.0], ["M9", 168.86, 189.0], ["M9", 168.86, 195.0], ["M9", 174.26, 183.0], ["M9", 174.26, 189.0], ["M9", 174.26, 195.0], ["M9", 179.66, 183.0], ["M9", 179.66, 189.0], ["M9", 179.66, 195.0],
  ["M9", 222.86, 183.0], ["M9", 222.86, 189.0], ["M9", 222.86, 195.0], ["M9", 228.26, 183.0], ["M9", 228.26, 189.0], ["M9", 228.26, 195.0], ["M9", 233.66, 183.0], ["M9", 233.66, 189.0], ["M9", 233.66, 195.0],
  ["M9", 276.86, 183.0], ["M9", 276.86, 189.0], ["M9", 276.86, 195.0], ["M9", 282.26, 183.0], ["M9", 282.26, 189.0], ["M9", 282.26, 195.0], ["M9", 287.66, 183.0], ["M9", 287.66, 189.0], ["M9", 287.66, 195.0],
  ["M9", 330.86, 183.0], ["M9", 330.86, 189.0], ["M9", 330.86, 195.0], ["M9", 336.26, 183.0], ["M9", 336.26, 189.0], ["M9", 336.26, 195.0], ["M9", 341.66, 183.0], ["M9", 341.66, 189.0], ["M9", 341.66, 195.0],
  ["M9", 384.86, 183.0], ["M9", 384.86, 189.0], ["M9", 384.86, 195.0], ["M9", 390.26, 183.0], ["M9", 390.26, 189.0], ["M9", 390.26, 195.0], ["M9", 395.66, 183.0], ["M9", 395.66, 189.0], ["M9", 395.66, 195.0],
  ["M9", 438.86, 183.0], ["M9", 438.86, 189.0], ["M9", 438.86, 195.0], ["M9", 444.26, 183.0], ["M9", 444.26, 189.0], ["M9", 444.26, 195.0], ["M9", 449.66, 183.0], ["M9", 449.66, 189.0], ["M9", 449.66, 195.0],
  ["M9", 28.46, 210.0], ["M9", 28.46, 216.0], ["M9", 28.46, 222.0], ["M9", 33.86, 210.0], ["M9", 33.86, 216.0], ["M9", 33.86, 222.0], ["M9", 39.26, 210.0], ["M9", 39.26, 216.0], ["M9", 39.26, 222.0],
  ["M9", 82.46, 210.0], ["M9", 82.46, 216.0], ["M9", 82.46, 222.0], ["M9", 87.86, 210.0], ["M9", 87.86, 216.0], ["M9", 87.86, 222.0], ["M9", 93.26, 210.0], ["M9", 93.26, 216.0], ["M9", 93.26, 222.0],
  ["M9", 136.46, 210.0], ["M9", 136.46, 216.0], ["M9", 136.46, 222.0], ["M9", 141.86, 210.0], ["M9", 141.86, 216.0], ["M9", 141.86, 222.0], ["M9", 147.26, 210.0], ["M9", 147.26, 216.0], ["M9", 147.26, 222.0],
  ["M9", 190.46, 210.0], ["M9", 190.46, 216.0], ["M9", 190.46, 222.0], ["M9", 195.86, 210.0], ["M9", 195.86, 216.0], ["M9", 195.86, 222.0], ["M9", 201.26, 210.0], ["M9", 201.26, 216.0], ["M9", 201.26, 222.0],
  ["M9", 244.46, 210.0], ["M9", 244.46, 216.0], ["M9", 244.46, 222.0], ["M9", 249.86, 210.0], ["M9", 249.86, 216.0], ["M9", 249.86, 222.0], ["M9", 255.26, 210.0], ["M9", 255.26, 216.0], ["M9", 255.26, 222.0],
  ["M9", 298.46, 210.0], ["M9", 298.46, 216.0], ["M9", 298.46, 222.0], ["M9", 303.86, 210.0], ["M9", 303.86, 216.0], ["M9", 303.86, 222.0], ["M9", 309.26, 210.0], ["M9", 309.26, 216.0], ["M9", 309.26, 222.0],
  ["M9", 352.46, 210.0], ["M9", 352.46, 216.0], ["M9", 352.46, 222.0], ["M9", 357.86, 210.0], ["M9", 357.86, 216.0], ["M9", 357.86, 222.0], ["M9", 363.26, 210.0], ["M9", 363.26, 216.0], ["M9", 363.26, 222.0],
  ["M9", 406.46, 210.0], ["M9", 406.46, 216.0], ["M9", 406.46, 222.0], ["M9", 411.86, 210.0], ["M9", 411.86, 216.0], ["M9", 411.86, 222.0], ["M9", 417.26, 210.0], ["M9", 417.26, 216.0], ["M9", 417.26, 222.0],
  ["M9", 6.86, 237.0], ["M9", 6.86, 243.0], ["M9", 6.86, 249.0], ["M9", 12.26, 237.0], ["M9", 12.26, 243.0], ["M9", 12.26, 249.0], ["M9", 17.66, 237.0], ["M9", 17.66, 243.0], ["M9", 17.66, 249.0],
  ["M9", 60.86, 237.0], ["M9", 60.86, 243.0], ["M9", 60.86, 249.0], ["M9", 66.26, 237.0], ["M9", 66.26, 243.0], ["M9", 66.26, 249.0], ["M9", 71.66, 237.0], ["M9", 71.66, 243.0], ["M9", 71.66, 249.0],
  ["M9", 114.86, 237.0], ["M9", 114.86, 243.0], ["M9", 114.86, 249.0], ["M9", 120.26, 237.0], ["M9", 120.26, 243.0], ["M9", 120.26, 249.0], ["M9", 125.66, 237.0], ["M9", 125.66, 243.0], ["M9", 125.66, 249.0],
  ["M9", 168.86, 237.0], ["M9", 168.86, 243.0], ["M9", 168.86, 249.0], ["M9", 174.26, 237.0], ["M9", 174.26, 243.0], ["M9", 174.26, 249.0], ["M9", 179.66, 237.0], ["M9", 179.66, 243.0], ["M9", 179.66, 249.0],
  ["M9", 222.86, 237.0], ["M9", 222.86, 243.0], ["M9", 222.86, 249.0], ["M9", 228.26, 237.0], ["M9", 228.26, 243.0], ["M9", 228.26, 249.0], ["M9", 233.66, 237.0], ["M9", 233.66, 243.0], ["M9", 233.66, 249.0],
  ["M9", 276.86, 237.0], ["M9", 276.86, 243.0], ["M9", 276.86, 249.0], ["M9", 282.26, 237.0], ["M9", 282.26, 243.0], ["M9", 282.26, 249.0], ["M9", 287.66, 237.0], ["M9", 287.66, 243.0], ["M9", 287.66, 249.0],
  ["M9", 330.86, 237.0], ["M9", 330.86, 243.0], ["M9", 330.86, 249.0], ["M9", 336.26, 237.0], ["M9", 336.26, 243.0], ["M9", 336.26, 249.0], ["M9", 341.66, 237.0], ["M9", 341.66, 243.0], ["M9", 341.66, 249.0],
  ["M9", 384.86, 237.0], ["M9", 384.86, 243.0], ["M9", 384.86, 249.0], ["M9", 390.26, 237.0], ["M9", 390.26, 243.0], ["M9", 390.26, 249.0], ["M9", 395.66, 237.0], ["M9", 395.66, 243.0], ["M9", 395.66, 249.0],
  ["M9", 438.86, 237.0], ["M9", 438.86, 243.0], ["M9", 438.86, 249.0], ["M9", 444.26, 237.0], ["M9", 444.26, 243.0], ["M9", 444.26, 249.0], ["M9", 449.66, 237.0], ["M9", 449.66, 243.0], ["M9", 449.66, 249.0],
  ["M9", 28.46, 264.0], ["M9", 28.46, 270.0], ["M9", 28.46, 276.0], ["M9", 33.86, 264.0], ["M9", 33.86, 270.0], ["M9", 33.86, 276.0], ["M9", 39.26, 264.0], ["M9", 39.26, 270.0], ["M9", 39.26, 276.0],
  ["M9", 82.46, 264.0], ["M9", 82.46, 270.0], ["M9", 82.46, 276.0], ["M9", 87.86, 264.0], ["M9", 87.86, 270.0], ["M9", 87.86, 276.0], ["M9", 93.26, 264.0], ["M9", 93.26, 270.0], ["M9", 93.26, 276.0],
  ["M9", 136.46, 264.0], ["M9", 136.46, 270.0], ["M9", 136.46, 276.0], ["M9", 141.86, 264.0], ["M9", 141.86, 270.0], ["M9", 141.86, 276.0], ["M9", 147.26, 264.0], ["M9", 147.26, 270.0], ["M9", 147.26, 276.0],
  ["M9", 190.46, 264.0], ["M9", 190.46, 270.0], ["M9", 190.46, 276.0], ["M9", 195.86, 264.0], ["M9", 195.86, 270.0], ["M9", 195.86, 276.0], ["M9", 201.26, 264.0], ["M9", 201.26, 270.0], ["M9", 201.26, 276.0],
  ["M9", 244.46, 264.0], ["M9", 244.46, 270.0], ["M9", 244.46, 276.0], ["M9", 249.86, 264.0], ["M9", 249.86, 270.0], ["M9", 249.86, 276.0], ["M9", 255.26, 264.0], ["M9", 255.26, 270.0], ["M9", 255.26, 276.0],
  ["M9", 298.46, 264.0], ["M9", 298.46, 270.0], ["M9", 298.46, 276.0], ["M9", 303.86, 264.0], ["M9", 303.86, 270.0], ["M9", 303.86, 276.0], ["M9", 309.26, 264.0], ["M9", 309.26, 270.0], ["M9", 309.26, 276.0],
  ["M9", 352.46, 264.0], ["M9", 352.46, 270.0], ["M9", 352.46, 276.0], ["M9", 357.86, 264.0], ["M9", 357.86, 270.0], ["M9", 357.86, 276.0], ["M9", 363.26, 264.0], ["M9", 363.26, 270.0], ["M9", 363.26, 276.0],
  ["M9", 406.46, 264.0], ["M9", 406.46, 270.0], ["M9", 406.46, 276.0], ["M9", 411.86, 264.0], ["M9", 411.86, 270.0], ["M9", 411.86, 276.0], ["M9", 417.26, 264.0], ["M9", 417.26, 270.0], ["M9", 417.26, 276.0],
  ["M9", 6.86, 291.0], ["M9", 6.86, 297.0], ["M9", 6.86, 303.0], ["M9", 12.26, 291.0], ["M9", 12.26, 297.0], ["M9", 12.26, 303.0], ["M9", 17.66, 291.0], ["M9", 17.66, 297.0], ["M9", 17.66, 303.0],
  ["M9", 60.86, 291.0], ["M9", 60.86, 297.0], ["M9", 60.86, 303.0], ["M9", 66.26, 291.0], ["M9", 66.26, 297.0], ["M9", 66.26, 303.0], ["M9", 71.66, 291.0], ["M9", 71.66, 297.0], ["M9", 71.66, 303.0],
  ["M9", 114.86, 291.0], ["M9", 114.86, 297.0], ["M9", 114.86, 303.0], ["M9", 120.26, 291.0], ["M9", 120.26, 297.0], ["M9", 120.26, 303.0], ["M9", 125.66, 291.0], ["M9", 125.66, 297.0], ["M9", 125.66, 303.0],
  ["M9", 168.86, 291.0], ["M9", 168.86, 297.0], ["M9", 168.86, 303.0], ["M9", 174.26, 291.0], ["M9", 174.26, 297.0], ["M9", 174.26, 303.0], ["M9", 179.66, 291.0], ["M9", 179.66, 297.0], ["M9", 179.66, 303.0],
  ["M9", 222.86, 291.0], ["M9", 222.86, 297.0], ["M9", 222.86, 303.0], ["M9", 228.26, 291.0], ["M9", 228.26, 297.0], ["M9", 228.26, 303.0], ["M9", 233.66, 291.0], ["M9", 233.66, 297.0], ["M9", 233.66, 303.0],
  ["M9", 276.86, 291.0], ["M9", 276.86, 297.0], ["M9", 276.86, 303.0], ["M9", 282.26, 291.0], ["M9", 282.26, 297.0], ["M9", 282.26, 303.0], ["M9", 287.66, 291.0], ["M9", 287.66, 297.0], ["M9", 287.66, 303.0],
  ["M9", 330.86, 291.0], ["M9", 330.86, 297.0], ["M9", 330.86, 303.0], ["M9", 336.26, 291.0], ["M9", 336.26, 297.0], ["M9", 336.26, 303.0], ["M9", 341.66, 291.0], ["M9", 341.66, 297.0], ["M9", 341.66, 303.0],
  ["M9", 384.86, 291.0], ["M9", 384.86, 297.0], ["M9", 384.86, 303.0], ["M9", 390.26, 291.0], ["M9", 390.26, 297.0], ["M9", 390.26, 303.0], ["M9", 395.66, 291.0], ["M9", 395.66, 297.0], ["M9", 395.66, 303.0],
  ["M9", 438.86, 291.0], ["M9", 438.86, 297.0], ["M9", 438.86, 303.0], ["M9", 444.26, 291.0], ["M9", 444.26, 297.0], ["M9", 444.26, 303.0], ["M9", 449.66, 291.0], ["M9", 449.66, 297.0], ["M9", 449.66, 303.0],
]
sources.VSS = [
  ["M9", 31.16, 21.0], ["M9", 31.16, 27.0], ["M9", 31.16, 33.0], ["M9", 36.56, 21.0], ["M9", 36.56, 27.0], ["M9", 36.56, 33.0], ["M9", 41.96, 21.0], ["M9", 41.96, 27.0], ["M9", 41.96, 33.0],
  ["M9", 85.16, 21.0], ["M9", 85.16, 27.0], ["M9", 85.16, 33.0], ["M9", 90.56, 21.0], ["M9", 90.56, 27.0], ["M9", 90.56, 33.0], ["M9", 95.96, 21.0], ["M9", 95.96, 27.0], ["M9", 95.96, 33.0],
  ["M9", 139.16, 21.0], ["M9", 139.16, 27.0], ["M9", 139.16, 33.0], ["M9", 144.56, 21.0], ["M9", 144.56, 27.0], ["M9", 144.56, 33.0], ["M9", 149.96, 21.0], ["M9", 149.96, 27.0], ["M9", 149.96, 33.0],
  ["M9", 193.16, 21.0], ["M9", 193.16, 27.0], ["M9", 193.16, 33.0], ["M9", 198.56, 21.0], ["M9", 198.56, 27.0], ["M9", 198.56, 33.0], ["M9", 203.96, 21.0], ["M9", 203.96, 27.0], ["M9", 203.96, 33.0],
  ["M9", 247.16, 21.0], ["M9", 247.16, 27.0], ["M9", 247.16, 33.0], ["M9", 252.56, 21.0], ["M9", 252.56, 27.0], ["M9", 252.56, 33.0], ["M9", 257.96, 21.0], ["M9", 257.96, 27.0], ["M9", 257.96, 33.0],
  ["M9", 301.16, 21.0], ["M9", 301.16, 27.0], ["M9", 301.16, 33.0], ["M9", 306.56, 21.0], ["M9", 306.56, 27.0], ["M9", 306.56, 33.0], ["M9", 311.96, 21.0], ["M9", 311.96, 27.0], ["M9", 311.96, 33.0],
  ["M9", 355.16, 21.0], ["M9", 355.16, 27.0], ["M9", 355.16, 33.0], ["M9", 360.56, 21.0], ["M9", 360.56, 27.0], ["M9", 360.56, 33.0], ["M9", 365.96, 21.0], ["M9", 365.96, 27.0], ["M9", 365.96, 33.0],
  ["M9", 409.16, 21.0], ["M9", 409.16, 27.0], ["M9", 409.16, 33.0], ["M9", 414.56, 21.0], ["M9", 414.56, 27.0], ["M9", 414.56, 33.0], ["M9", 419.96, 21.0], ["M9", 419.96, 27.0], ["M9", 419.96, 33.0],
  ["M9", 4.16, 48.0], ["M9", 4.16, 54.0], ["M9", 4.16, 60.0], ["M9", 9.56, 48.0], ["M9", 9.56, 54.0], ["M9", 9.56, 60.0], ["M9", 14.96, 48.0], ["M9", 14.96, 54.0], ["M9", 14.96, 60.0],
  ["M9", 58.16, 48.0], ["M9", 58.16, 54.0], ["M9", 58.16, 60.0], ["M9", 63.56, 48.0], ["M9", 63.56, 54.0], ["M9", 63.56, 60.0], ["M9", 68.96, 48.0], ["M9", 68.96, 54.0], ["M9", 68.96, 60.0],
  ["M9", 112.16, 48.0], ["M9", 112.16, 54.0], ["M9", 112.16, 60.0], ["M9", 117.56, 48.0], ["M9", 117.56, 54.0], ["M9", 117.56, 60.0], ["M9", 122.96, 48.0], ["M9", 122.96, 54.0], ["M9", 122.96, 60.0],
  ["M9", 166.16, 48.0], ["M9", 166.16, 54.0], ["M9", 166.16, 60.0], ["M9", 171.56, 48.0], ["M9", 171.56, 54.0], ["M9", 171.56, 60.0], ["M9", 176.96, 48.0], ["M9", 176.96, 54.0], ["M9", 176.96, 60.0],
  ["M9", 220.16, 48.0], ["M9", 220.16, 54.0], ["M9", 220.16, 60.0], ["M9", 225.56, 48.0], ["M9", 225.56, 54.0], ["M9", 225.56, 60.0], ["M9", 230.96, 48.0], ["M9", 230.96, 54.0], ["M9", 230.96, 60.0],
  ["M9", 274.16, 48.0], ["M9", 274.16, 54.0], ["M9", 274.16, 60.0], ["M9", 279.56, 48.0], ["M9", 279.56, 54.0], ["M9", 279.56, 60.0], ["M9", 284.96, 48.0], ["M9", 284.96, 54.0], ["M9", 284.96, 60.0],
  ["M9", 328.16, 48.0], ["M9", 328.16, 54.0], ["M9", 328.16, 60.0], ["M9", 333.56, 48.0], ["M9", 333.56, 54.0], ["M9", 333.56, 60.0], ["M9", 338.96, 48.0], ["M9", 338.96, 54.0], ["M9", 338.96, 60.0],
  ["M9", 382.16, 48.0], ["M9", 382.16, 54.0], ["M9", 382.16, 60.0], ["M9", 387.56, 48.0], ["M9", 387.56, 54.0], ["M9", 387.56, 60.0], ["M9", 392.96, 48.0], ["M9", 392.96, 54.0], ["M9", 392.96, 60.0],
  ["M9", 436.16, 48.0], ["M9", 436.16, 54.0], ["M9", 436.16, 60.0], ["M9", 441.56, 48.0], ["M9", 441.56, 54.0], ["M9", 441.56, 60.0], ["M9", 446.96, 48.0], ["M9", 446.96, 54.0], ["M9", 446.96, 60.0],
  ["M9", 31.16, 75.0], ["M9", 31.16, 81.0], ["M9", 31.16, 87.0], ["M9", 36.56, 75.0], ["M9", 36.56, 81.0], ["M9", 36.56, 87.0], ["M9", 41.96, 75.0], ["M9", 41.96, 81.0], ["M9", 41.96, 87.0],
  ["M9", 85.16, 75.0], ["M9", 85.16, 81.0], ["M9", 85.16, 87.0], ["M9", 90.56, 75.0], ["M9", 90.56, 81.0], ["M9", 90.56, 87.0], ["M9", 95.96, 75.0], ["M9", 95.96, 81.0], ["M9", 95.96, 87.0],
  ["M9", 139.16, 75.0], ["M9", 139.16, 81.0], ["M9", 139.16, 87.0], ["M9", 144.56, 75.0], ["M9", 144.56, 81.0], ["M9", 144.56, 87.0], ["M9", 149.96, 75.0], ["M9", 149.96, 81.0], ["M9", 149.96, 87.0],
  ["M9", 193.16, 75.0], ["M9", 193.16, 81.0], ["M9", 193.16, 87.0], ["M9", 198.56, 75.0], ["M9", 198.56, 81.0], ["M9", 198.56, 87.0], ["M9", 203.96, 75.0], ["M9", 203.96, 81.0], ["M9", 203.96, 87.0],
  ["M9", 247.16, 75.0], ["M9", 247.16, 81.0], ["M9", 247.16, 87.0], ["M9", 252.56, 75.0], ["M9", 252.56, 81.0], ["M9", 252.56, 87.0], ["M9", 257.96, 75.0], ["M9", 257.96, 81.0], ["M9", 257.96, 87.0],
  ["M9", 301.16, 75.0], ["M9", 301.16, 81.0], ["M9", 301.16, 87.0], ["M9", 306.56, 75.0], ["M9", 306.56, 81.0], ["M9", 306.56, 87.0], ["M9", 311.96, 75.0], ["M9", 311.96, 81.0], ["M9", 311.96, 87.0],
  ["M9", 355.16, 75.0], ["M9", 355.16, 81.0], ["M9", 355.16, 87.0], ["M9", 360.56, 75.0], ["M9", 360.56, 81.0], ["M9", 360.56, 87.0], ["M9", 365.96, 75.0], ["M9", 365.96, 81.0], ["M9", 365.96, 87.0],
  ["M9", 409.16, 75.0], ["M9", 409.16, 81.0], ["M9", 409.16, 87.0], ["M9", 414.56, 75.0], ["M9", 414.56, 81.0], ["M9", 414.56, 87.0], ["M9", 419.96, 75.0], ["M9", 419.96, 81.0], ["M9", 419.96, 87.0],
  ["M9", 4.16, 102.0], ["M9", 4.16, 108.0], ["M9", 4.16, 114.0], ["M9", 9.56, 102.0], ["M9", 9.56, 108.0], ["M9", 9.56, 114.0], ["M9", 14.96, 102.0], ["M9", 14.96, 108.0], ["M9", 14.96, 114.0],
  ["M9", 58.16, 102.0], ["M9", 58.16, 108.0], ["M9", 58.16, 114.0], ["M9", 63.56, 102.0], ["M9", 63.56, 108.0], ["M9", 63.56, 114.0], ["M9", 68.96, 102.0], ["M9", 68.96, 108.0], ["M9", 68.96, 114.0],
  ["M9", 112.16, 102.0], ["M9", 112.16, 108.0], ["M9", 112.16, 114.0], ["M9", 117.56, 102.0], ["M9", 117.56, 108.0], ["M9", 117.56, 114.0], ["M9", 122.96, 102.0], ["M9", 122.96, 108.0], ["M9", 122.96, 114.0],
  ["M9", 166.16, 102.0], ["M9", 166.16, 108.0], ["M9", 166.16, 114.0], ["M9", 171.56, 102.0], ["M9", 171.56, 108.0], ["M9", 171.56, 114.0], ["M9", 176.96, 102.0], ["M9", 176.96, 108.0], ["M9", 176.96, 114.0],
  ["M9", 220.16, 102.0], ["M9", 220.16, 108.0], ["M9", 220.16, 114.0], ["M9", 225.56, 102.0], ["M9", 225.56, 108.0], ["M9", 225.56, 114.0], ["M9", 230.96, 102.0], ["M9", 230.96, 108.0], ["M9", 230.96, 114.0],
  ["M9", 274.16, 102.0], ["M9", 274.16, 108.0], ["M9", 274.16, 114.0], ["M9", 279.56, 102.0], ["M9", 279.56, 108.0], ["M9", 279.56, 114.0], ["M9", 284.96, 102.0], ["M9", 284.96, 108.0], ["M9", 284.96, 114.0],
  ["M9", 328.16, 102.0], ["M9", 328.16, 108.0], ["M9", 328.16, 114.0], ["M9", 333.56, 102.0], ["M9", 333.56, 108.0], ["M9", 333.56, 114.0], ["M9", 338.96, 102.0], ["M9", 338.96, 108.0], ["M9", 338.96, 114.0],
  ["M9", 382.16, 102.0], ["M9", 382.16, 108.0], ["M9", 382.16, 114.0], ["M9", 387.56, 102.0], ["M9", 387.56, 108.0], ["M9", 387.56, 114.0], ["M9", 392.96, 102.0], ["M9", 392.96, 108.0], ["M9", 392.96, 114.0],
  ["M9", 436.16, 102.0], ["M9", 436.16, 108.0], ["M9", 436.16, 114.0], ["M9", 441.56, 102.0], ["M9", 441.56, 108.0], ["M9", 441.56, 114.0], ["M9", 446.96, 102.0], ["M9", 446.96, 108.0], ["M9", 446.96, 114.0],
  ["M9", 31.16, 129.0], ["M9", 31.16, 135.0], ["M9", 31.16, 141.0], ["M9", 36.56, 129.0], ["M9", 36.56, 135.0], ["M9", 36.56, 141.0], ["M9", 41.96, 129.0], ["M9", 41.96, 135.0], ["M9", 41.96, 141.0],
  ["M9", 85.16, 129.0], ["M9", 85.16, 135.0], ["M9", 85.16, 141.0], ["M9", 90.56, 129.0], ["M9", 90.56, 135.0], ["M9", 90.56, 141.0], ["M9", 95.96, 129.0], ["M9", 95.96, 135.0], ["M9", 95.96, 141.0],
  ["M9", 139.16, 129.0], ["M9", 139.16, 135.0], ["M9", 139.16, 141.0], ["M9", 144.56, 129.0], ["M9", 144.56, 135.0], ["M9", 144.56, 141.0], ["M9", 149.96, 129.0], ["M9", 149.96, 135.0], ["M9", 149.96, 141.0],
  ["M9", 193.16, 129.0], ["M9", 193.16, 135.0], ["M9", 193.16, 141.0], ["M9", 198.56, 129.0], ["M9", 198.56, 135.0], ["M9", 198.56, 141.0], ["M9", 203.96, 129.0], ["M9", 203.96, 135.0], ["M9", 203.96, 141.0],
  ["M9", 247.16, 129.0], ["M9", 247.16, 135.0], ["M9", 247.16, 141.0], ["M9", 252.56, 129.0], ["M9", 252.56, 135.0], ["M9", 252.56, 141.0], ["M9", 257.96, 129.0], ["M9", 257.96, 135.0], ["M9", 257.96, 141.0],
  ["M9", 301.16, 129.0], ["M9", 301.16, 135.0], ["M9", 301.16, 141.0], ["M9", 306.56, 129.0], ["M9", 306.56, 135.0], ["M9", 306.56, 141.0], ["M9", 311.96, 129.0], ["M9", 311.96, 135.0], ["M9", 311.96, 141.0],
  ["M9", 355.16, 129.0], ["M9", 355.16, 135.0], ["M9", 355.16, 141.0], ["M9", 360.56, 129.0], ["M9", 360.56, 135.0], ["M9", 360.56, 141.0], ["M9", 365.96, 129.0], ["M9", 365.96, 135.0], ["M9", 365.96, 141.0],
  ["M9", 409.16, 129.0], ["M9", 409.16, 135.0], ["M9", 409.16, 141.0], ["M9", 414.56, 129.0], ["M9", 414.56, 135.0], ["M9", 414.56, 141.0], ["M9", 419.96, 129.0], ["M9", 419.96, 135.0], ["M9", 419.96, 141.0],
  ["M9", 4.16, 156.0], ["M9", 4.16, 162.0], ["M9", 4.16, 168.0], ["M9", 9.56, 156.0], ["M9", 9.56, 162.0], ["M9", 9.56, 168.0], ["M9", 14.96, 156.0], ["M9", 14.96, 162.0], ["M9", 14.96, 168.0],
  ["M9", 58.16, 156.0], ["M9", 58.16, 162.0], ["M9", 58.16, 168.0], ["M9", 63.56, 156.0], ["M9", 63.56, 162.0], ["M9", 63.56, 168.0], ["M9", 68.96, 156.0], ["M9", 68.96, 162.0], ["M9", 68.96, 168.0],
  ["M9", 112.16, 156.0], ["M9", 112.16, 162.0], ["M9", 112.16, 168.0], ["M9", 117.56, 156.0], ["M9", 117.56, 162.0], ["M9", 117.56, 168.0], ["M9", 122.96, 156.0], ["M9", 122.96, 162.0], ["M9", 122.96, 168.0],
  ["M9", 166.16, 156.0], ["M9", 166.16, 162.0], ["M9", 166.16, 168.0], ["M9", 171.56, 156.0], ["M9", 171.56, 162.0], ["M9", 171.56, 168.0], ["M9", 176.96, 156.0], ["M9", 176.96, 162.0], ["M9", 176.96, 168.0],
  ["M9", 220.16, 156.0], ["M9", 220.16, 162.0], ["M9", 220.16, 168.0], ["M9", 225.56, 156.0], ["M9", 225.56, 162.0], ["M9", 225.56, 168.0], ["M9", 230.96, 156.0], ["M9", 230.96, 162.0], ["M9", 230.96, 168.0],
  ["M9", 274.16, 156.0], ["M9", 274.16, 162.0], ["M9", 274.16, 168.0], ["M9", 279.56, 156.0], ["M9", 279.56, 162.0], ["M9", 279.56, 168.0], ["M9", 284.96, 156.0], ["M9", 284.96, 162.0], ["M9", 284.96, 168.0],
  ["M9", 328.16, 156.0], ["M9", 328.16, 162.0], ["M9", 328.16, 168.0], ["M9", 333.56, 156.0], ["M9", 333.56, 162.0], ["M9", 333.56, 168.0], ["M9", 338.96, 156.0], ["M9", 338.96, 162.0], ["M9", 338.96, 168.0],
  ["M9", 382.16, 156.0], ["M9", 382.16, 162.0], ["M9", 382.16, 168.0], ["M9", 387.56, 156.0], ["M9", 387.56, 162.0], ["M9", 387.56, 168.0], ["M9", 392.96, 156.0], ["M9", 392.96, 162.0], ["M9", 392.96, 168.0],
  ["M9", 436.16, 156.0], ["M9", 436.16, 162.0], ["M9", 436.16, 168.0], ["M9", 441.56, 156.0], ["M9", 441.56, 162.0], ["M9", 441.56, 168.0], ["M9", 446.96, 156.0], ["M9", 446.96, 162.0], ["M9", 446.96, 168.0],
  ["M9", 31.16, 183.0], ["M9", 31.16, 189.0], ["M9", 31.16, 195.0], ["M9", 36.56, 183.0], ["M9", 36.56, 189.0], ["M9", 36.56, 195.0], ["M9", 41.96, 183.0], ["M9", 41.96, 189.0], ["M9", 41.96, 195.0],
  ["M9", 85.16, 183.0], ["M9", 85.16, 189.0], ["M9", 85.16, 195.0], ["M9", 90.56, 183.0], ["M9", 90.56, 189.0], ["M9", 90.56, 195.0], ["M9", 95.96, 183.0], ["M9", 95.96, 189.0], ["M9", 95.96, 195.0],
  ["M9", 139.16, 183.0], ["M9", 139.16, 189.0], ["M9", 139.16, 195.0], ["M9", 144.56, 183.0], ["M9", 144.56, 189.0], ["M9", 144.56, 195.0], ["M9", 149.96, 183.0], ["M9", 149.96, 189.0], ["M9", 149.96, 195.0],
  ["M9", 193.16, 183.0], ["M9", 193.16, 189.0], ["M9", 193.16, 195.0], ["M9", 198.56, 183.0], ["M9", 198.56, 189.0], ["M9", 198.56, 195.0], ["M9", 203.96, 183.0], ["M9", 203.96, 189.0], ["M9", 203.96, 195.0],
  ["M9", 247.16, 183.0], ["M9", 247.16, 189.0], ["M9", 247.16, 195.0], ["M9", 252.56, 183.0], ["M9", 252.56, 189.0], ["M9", 252.56, 195.0], ["M9", 257.96, 183.0], ["M9", 257.96, 189.0], ["M9", 257.96, 195.0],
  ["M9", 301.16, 183.0], ["M9", 301.16, 189.0], ["M9", 301.16, 195.0], ["M9", 306.56, 183.0], ["M9", 306.56, 189.0], ["M9", 306.56, 195.0], ["M9", 311.96, 183.0], ["M9", 311.96, 189.0], ["M9", 311.96, 195.0],
  ["M9", 355.16, 183.0], ["M9", 355.16, 189.0], ["M9", 355.16, 195.0], ["M9", 360.56, 183.0], ["M9", 360.56, 189.0], ["M9", 360.56, 195.0], ["M9", 365.96, 183.0], ["M9", 365.96, 189.0], ["M9", 365.96, 195.0],
  ["M9", 409.16, 183.0], ["M9", 409.16, 189.0], ["M9", 409.16, 195.0], ["M9", 414.56, 183.0], ["M9", 414.56, 189.0], ["M9", 414.56, 195.0], ["M9", 419.96, 183.0], ["M9", 419.96, 189.0], ["M9", 419.96, 195.0],
  ["M9", 4.16, 210.0], ["M9", 4.16, 216.0], ["M9", 4.16, 222.0], ["M9", 9.56, 210.0], ["M9", 9.56, 216.0], ["M9", 9.56, 222.0], ["M9", 14.96, 210.0], ["M9", 14.96, 216.0], ["M9", 14.96, 222.0],
  ["M9", 58.16, 210.0], ["M9", 58.16, 216.0], ["M9", 58.16, 222.0], ["M9", 63.56, 210.0], ["M9", 63.56, 216.0], ["M9", 63.56, 222.0], ["M9", 68.96, 210.0], ["M9", 68.96, 216.0], ["M9", 68.96, 222.0],
  ["M9", 112.16, 210.0], ["M9", 112.16, 216.0], ["M9", 112.16, 222.0], ["M9", 117.56, 210.0], ["M9", 117.56, 216.0], ["M9", 117.56, 222.0], ["M9", 122.96, 210.0], ["M9", 122.96, 216.0], ["M9", 122.96, 222.0],
  ["M9", 166.16, 210.0], ["M9", 166.16, 216.0], ["M9", 166.16, 222.0], ["M9", 171.56, 210.0], ["M9", 171.56, 216.0], ["M9", 171.56, 222.0], ["M9", 176.96, 210.0], ["M9", 176.96, 216.0], ["M9", 176.96, 222.0],
  ["M9", 220.16, 210.0], ["M9", 220.16, 216.0], ["M9", 220.16, 222.0], ["M9", 225.56, 210.0], ["M9", 225.56, 216.0], ["M9", 225.56, 222.0], ["M9", 230.96, 210.0], ["M9", 230.96, 216.0], ["M9", 230.96, 222.0],
  ["M9", 274.16, 210.0], ["M9", 274.16, 216.0], ["M9", 274.16, 222.0], ["M9", 279.56, 210.0], ["M9", 279.56, 216.0], ["M9", 279.56, 222.0], ["M9", 284.96, 210.0], ["M9", 284.96, 216.0], ["M9", 284.96, 222.0],
  ["M9", 328.16, 210.0], ["M9", 328.16, 216.0], ["M9", 328.16, 222.0], ["M9", 333.56, 210.0], ["M9", 333.56, 216.0], ["M9", 333.56, 222.0], ["M9", 338.96, 210.0], ["M9", 338.96, 216.0], ["M9", 338.96, 222.0],
  ["M9", 382.16, 210.0], ["M9", 382.16, 216.0], ["M9", 382.16, 222.0], ["M9", 387.56, 210.0], ["M9", 387.56, 216.0], ["M9", 387.56, 222.0], ["M9", 392.96, 210.0], ["M9", 392.96, 216.0], ["M9", 392.96, 222.0],
  ["M9", 436.16, 210.0], ["M9", 436.16, 216.0], ["M9", 436.16, 222.0], ["M9", 441.56, 210.0], ["M9", 441.56, 216.0], ["M9", 441.56, 222.0], ["M9", 446.96, 210.0], ["M9", 446.96, 216.0], ["M9", 446.96, 222.0],
  ["M9", 31.16, 237.0], ["M9", 31.16, 243.0], ["M9", 31.16, 249.0], ["M9", 36.56, 237.0], ["M9", 36.56, 243.0], ["M9", 36.56, 249.0], ["M9", 41.96, 237.0], ["M9", 41.96, 243.0], ["M9", 41.96, 249.0],
  ["M9", 85.16, 237.0], ["M9", 85.16, 243.0], ["M9", 85.16, 249.0], ["M9", 90.56, 237.0], ["M9", 90.56, 243.0], ["M9", 90.56, 249.0], ["M9", 95.96, 237.0], ["M9", 95.96, 243.0], ["M9", 95.96, 249.0],
  ["M9", 139.16, 237.0], ["M9", 139.16, 243.0], ["M9", 139.16, 249.0], ["M9", 144.56, 237.0], ["M9", 144.56, 243.0], ["M9", 144.56, 249.0], ["M9", 149.96, 237.0], ["M9", 149.96, 243.0], ["M9", 149.96, 249.0],
  ["M9", 193.16, 237.0], ["M9", 193.16, 243.0], ["M9", 193.16, 249.0], ["M9", 198.56, 237.0], ["M9", 198.56, 243.0], ["M9", 198.56, 249.0], ["M9", 203.96, 237.0], ["M9", 203.96, 243.0], ["M9", 203.96, 249.0],
  ["M9", 247.16, 237.0], ["M9", 247.16, 243.0], ["M9", 247.16, 249.0], ["M9", 252.56, 237.0], ["M9", 252.56, 243.0], ["M9", 252.56, 249.0], ["M9", 257.96, 237.0], ["M9", 257.96, 243.0], ["M9", 257.96, 249.0],
  ["M9", 301.16, 237.0], ["M9", 301.16, 243.0], ["M9", 301.16, 249.0], ["M9", 306.56, 237.0], ["M9", 306.56, 243.0], ["M9", 306.56, 249.0], ["M9", 311.96, 237.0], ["M9", 311.96, 243.0], ["M9", 311.96, 249.0],
  ["M9", 355.16, 237.0], ["M9", 355.16, 243.0], ["M9", 355.16, 249.0], ["M9", 360.56, 237.0], ["M9", 360.56, 243.0], ["M9", 360.56, 249.0], ["M9", 365.96, 237.0], ["M9", 365.96, 243.0], ["M9", 365.96, 249.0],
  ["M9", 409.16, 237.0], ["M9", 409.16, 243.0], ["M9", 409.16, 249.0], ["M9", 414.56, 237.0], ["M9", 414.56, 243.0], ["M9", 414.56, 249.0], ["M9", 419.96, 237.0], ["M9", 419.96, 243.0], ["M9", 419.96, 249.0],
  ["M9", 4.16, 264.0], ["M9", 4.16, 270.0], ["M9", 4.16, 276.0], ["M9", 9.56, 264.0], ["M9", 9.56, 270.0], ["M9", 9.56, 276.0], ["M9", 14.96, 264.0], ["M9", 14.96, 270.0], ["M9", 14.96, 276.0],
  ["M9", 58.16, 264.0], ["M9", 58.16, 270.0], ["M9", 58.16, 276.0], ["M9", 63.56, 264.0], ["M9", 63.56, 270.0], ["M9", 63.56, 276.0], ["M9", 68.96, 264.0], ["M9", 68.96, 270.0], ["M9", 68.96, 276.0],
  ["M9", 112.16, 264.0], ["M9", 112.16, 270.0], ["M9", 112.16, 276.0], ["M9", 117.56, 264.0], ["M9", 117.56, 270.0], ["M9", 117.56, 276.0], ["M9", 122.96, 264.0], ["M9", 122.96, 270.0], ["M9", 122.96, 276.0],
  ["M9", 166.16, 264.0], ["M9", 166.16, 270.0], ["M9", 166.16, 276.0], ["M9", 171.56, 264.0], ["M9", 171.56, 270.0], ["M9", 171.56, 276.0], ["M9", 176.96, 264.0], ["M9", 176.96, 270.0], ["M9", 176.96, 276.0],
  ["M9", 220.16, 264.0], ["M9", 220.16, 270.0], ["M9", 220.16, 276.0], ["M9", 225.56, 264.0], ["M9", 225.56, 270.0], ["M9", 225.56, 276.0], ["M9", 230.96, 264.0], ["M9", 230.96, 270.0], ["M9", 230.96, 276.0],
  ["M9", 274.16, 264.0], ["M9", 274.16, 270.0], ["M9", 274.16, 276.0], ["M9", 279.56, 264.0], ["M9", 279.56, 270.0], ["M9", 279.56, 276.0], ["M9", 284.96, 264.0], ["M9", 284.96, 270.0], ["M9", 284.96, 276.0],
  ["M9", 328.16, 264.0], ["M9", 328.16, 270.0], ["M9", 328.16, 276.0], ["M9", 333.56, 264.0], ["M9", 333.56, 270.0], ["M9", 333.56, 276.0], ["M9", 338.96, 264.0], ["M9", 338.96, 270.0], ["M9", 338.96, 276.0],
  ["M9", 382.16, 264.0], ["M9", 382.16, 270.0], ["M9", 382.16, 276.0], ["M9", 387.56, 264.0], ["M9", 387.56, 270.0], ["M9", 387.56, 276.0], ["M9", 392.96, 264.0], ["M9", 392.96, 270.0], ["M9", 392.96, 276.0],
  ["M9", 436.16, 264.0], ["M9", 436.16, 270.0], ["M9", 436.16, 276.0], ["M9", 441.56, 264.0], ["M9", 441.56, 270.0], ["M9", 441.56, 276.0], ["M9", 446.96, 264.0], ["M9", 446.96, 270.0], ["M9", 446.96, 276.0],
  ["M9", 31.16, 291.0], ["M9", 31.16, 297.0], ["M9", 31.16, 303.0], ["M9", 36.56, 291.0], ["M9", 36.56, 297.0], ["M9", 36.56, 303.0], ["M9", 41.96, 291.0], ["M9", 41.96, 297.0], ["M9", 41.96, 303.0],
  ["M9", 85.16, 291.0], ["M9", 85.16, 297.0], ["M9", 85.16, 303.0], ["M9", 90.56, 291.0], ["M9", 90.56, 297.0], ["M9", 90.56, 303.0], ["M9", 95.96, 291.0], ["M9", 95.96, 297.0], ["M9", 95.96, 303.0],
  ["M9", 139.16, 291.0], ["M9", 139.16, 297.0], ["M9", 139.16, 303.0], ["M9", 144.56, 291.0], ["M9", 144.56, 297.0], ["M9", 144.56, 303.0], ["M9", 149.96, 291.0], ["M9", 149.96, 297.0], ["M9", 149.96, 303.0],
  ["M9", 193.16, 291.0], ["M9", 193.16, 297.0], ["M9", 193.16, 303.0], ["M9", 198.56, 291.0], ["M9", 198.56, 297.0], ["M9", 198.56, 303.0], ["M9", 203.96, 291.0], ["M9", 203.96, 297.0], ["M9", 203.96, 303.0],
  ["M9", 247.16, 291.0], ["M9", 247.16, 297.0], ["M9", 247.16, 303.0], ["M9", 252.56, 291.0], ["M9", 252.56, 297.0], ["M9", 252.56, 303.0], ["M9", 257.96, 291.0], ["M9", 257.96, 297.0], ["M9", 257.96, 303.0],
  ["M9", 301.16, 291.0], ["M9", 301.16, 297.0], ["M9", 301.16, 303.0], ["M9", 306.56, 291.0], ["M9", 306.56, 297.0], ["M9", 306.56, 303.0], ["M9", 311.96, 291.0], ["M9", 311.96, 297.0], ["M9", 311.96, 303.0],
  ["M9", 355.16, 291.0], ["M9", 355.16, 297.0], ["M9", 355.16, 303.0], ["M9", 360.56, 291.0], ["M9", 360.56, 297.0], ["M9", 360.56, 303.0], ["M9", 365.96, 291.0], ["M9", 365.96, 297.0], ["M9", 365.96, 303.0],
  ["M9", 409.16, 291.0], ["M9", 409.16, 297.0], ["M9", 409.16, 303.0], ["M9", 414.56, 291.0], ["M9", 414.56, 297.0], ["M9", 414.56, 303.0], ["M9", 419.96, 291.0], ["M9", 419.96, 297.0], ["M9", 419.96, 303.0],
]
# End of the supply feed points
