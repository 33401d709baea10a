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
lib = { slow = "build/flow/shell_tile/results/asap7/shell_tile/base/views/shell_tile_slow.lib", fast = "build/flow/shell_tile/results/asap7/shell_tile/base/views/shell_tile_fast.lib" }

# Scan chains are stitched after placement; the RTL ties the outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Reset inputs, each taken through its own three-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, asynchronous to both clocks"
modes = ["func"]

[power]
workload = "test=workload"
