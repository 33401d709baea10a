# Fourth base of the tile: the speed grade at CORE_PERIOD_PS (run records 24 and 25)

# Release 1.0's outline and pins, held from its final layout
-include $(WORK_HOME)/floorplan_$(FLOW_VARIANT).mk
export FOOTPRINT_TCL = $(CURDIR)/flow/shell_tester/hold_pins.tcl

# The grade's functional constraints
export SDC_FILE = $(CURDIR)/flow/constraints/shell_tile_func_grade.sdc

# Scan chains keep the flops of each clock net together, so that a chain crosses between branches of the tree once
# a net and its shift paths need fewer hold buffers, and start on a gated branch. Once the tree is built, each chain
# starts behind one buffer at the flop within 100 um of its port whose clock comes earliest at the fast corner against
# the port budgets' reference register, and no earlier at the slow one. That gives the scan input's path, whose hold
# is checked at the fast corner and setup at the slow one, room for both inside its 480 ps budget.
export SCAN_STITCH_GROUPS = 1
export SCAN_STITCH_HEAD = gated
export SCAN_HEAD_CHAINS = 0 1
export SCAN_HEAD_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_HEAD_PICK = early
export SCAN_HEAD_REACH = 100

# The clock tree is built of SLVT buffers, which took its latency from about 246 to 208 ps at SS and with it the
# derates on the clock paths that port paths and branches do not share
export CTS_BUFFERS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
	BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
	BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Power priced in placement, which spends the slack beyond its target on it, as on the third base; this holds the
# area within the specification's 68% in the held outline
export POWER_WEIGHT = 1
export POWER_SPEND_SLACK = place
export PRE_GLOBAL_PLACE_TCL = $(POWER_SETTINGS_TCL)
export PRE_RESIZE_TCL = $(POWER_SETTINGS_TCL)
export PRE_DETAIL_PLACE_TCL = $(POWER_SETTINGS_TCL)

# Repairs aim 5 ps past setup and hold, so that a miss stays under 4% of the period, where the repair closes near
# misses at higher prices and in the clock tree; 1% of the period is worth 2% of area to them
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5
export GRADE_AREA_PER_PERIOD = 2
export SKIP_VT_SWAP = 0

# On the routed layout, cells of the paths within 12 ps of setup go to SLVT up to a share of 30%, and the timing
# left is repaired on extracted parasitics, 2 ps past setup and 8 ps past hold for the gap to sign-off's
# extraction. The scan inputs' paths have about 6 ps between their setup and hold at 625 ps, and a setup margin of
# 5 ps left their hold 0.35 ps short at sign-off.
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/routed_closure.tcl
export VT_SWAP_MARGIN = 12
export VT_SWAP_SHARE = 30
export ROUTED_SETUP_MARGIN = 2
export ROUTED_HOLD_MARGIN = 8
