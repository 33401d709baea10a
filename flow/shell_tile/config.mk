# Shell tile layout settings

export PLATFORM = asap7
export DESIGN_NAME = shell_tile
export DESIGN_NICKNAME = shell_tile
export VERILOG_FILES = $(sort $(wildcard $(CURDIR)/rtl/common/*.sv $(CURDIR)/rtl/tile/*.sv))
export SDC_FILE = $(CURDIR)/flow/constraints/shell_tile_func.sdc
export LEVEL_DIR = $(CURDIR)/flow/shell_tile
export COMMON_DIR = $(CURDIR)/flow/common

# Cells and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan, from the synthesized area
-include $(WORK_HOME)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/sizing_rules.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M2 M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -corner_avoidance 1
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
export SCAN_CHAINS = 0 clk 1 clk

# Clock tree, with timing repaired against the SDC re-read after the tree
export PRE_CTS_TCL = $(COMMON_DIR)/cts_root_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
# Repair setup after the tree once without credit for the clock path that
# launch and capture share, and 15 ps past zero. The tile's timing view states
# its minimum period without that credit and from the latest clock arrival of
# all its registers, which read 681 ps where sign-off found 666 ps.
export REPAIR_WITHOUT_CRPR = 1
export SETUP_SLACK_MARGIN = 15

# Repair sizes and buffers, and leaves every cell at the Vt that synthesis gave it
export SKIP_VT_SWAP = 1

# Reports
export SKIP_REPORT_METRICS = 1

# Settings of a variant, after the base's
-include $(LEVEL_DIR)/$(FLOW_VARIANT).mk
