include = "signoff/shell_tile_rev4.limits.toml"
design = "designs/shell_tile.json"

# The layout variant judged: the fourth base, or a trial of the grade (-D variant=rev4_NAME)
[vars]
variant = "rev4"
period = "625"
period_ns = "0.625"

# The tile's RTL synthesized again at the grade's period, laid out in release 1.0's outline
[files]
synth = "build/flow/shell_tile/results/asap7/shell_tile/$variant/1_2_yosys.v"
def = "build/flow/shell_tile/results/asap7/shell_tile/$variant/6_final.def"
gds = "build/flow/shell_tile/results/asap7/shell_tile/$variant/6_final.gds"

# The top places the fourth base in release 1.0's tile sites: outline, ports, pin shapes and pin order are held
[frozen]
start = "build/flow/shell_tile/results/asap7/shell_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade's layout of release 1.0's tile, which the top places in the same sites and channels"

# The grade's period, 625 ps (1.6 GHz) at SS, set before the first sign-off run of this configuration
[[goal]]
figure = "period_ns"
max = 0.625

[[mode]]
name = "func"
sdc = ["flow/constraints/shell_tile_func_grade.sdc"]
vars = { CORE_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shell_tile_shift.sdc"]

# The top's memories, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Scan chains are stitched after placement; the RTL ties the outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The workload runs at the grade's period, as sign-off times it
[power]
workload = "test=workload +period_ns=$period_ns"
# Take the sustained window that the workload run marks, not the frame loading
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Tile port budgets, derived from the top's: 480 ps outside the tile, the rest
# inside, counted from the mean clock arrival. The dispatch, height and reset
# inputs are launched no sooner than 25 ps after the edge by registers of the
# top; the scan inputs come straight from the top's ports.
[[timing.port]]
name = ["dsp_*", "lane_enable*", "hgt_*", "rst_n"]
input_ns = [0.025, 0.480]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["res_*", "scan_out*"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
