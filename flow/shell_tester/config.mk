# Shell tester layout settings

export PLATFORM = asap7
export DESIGN_NAME = shell_tester
export DESIGN_NICKNAME = shell_tester
export SDC_FILE = $(CURDIR)/flow/constraints/shell_tester_func.sdc
export LEVEL_DIR = $(CURDIR)/flow/shell_tester
export COMMON_DIR = $(CURDIR)/flow/common

# Cells and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# Macros: the SRAMs from the platform, the tile's abstract from its own flow
SRAM_NAMES = fakeram_256x128 fakeram7_64x256
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
TILE_VIEWS ?= $(CURDIR)/build/flow/shell_tile/results/asap7/shell_tile/base/views
TILE_SLOW_LIB = $(wildcard $(TILE_VIEWS)/shell_tile_slow.lib)
TILE_FAST_LIB = $(wildcard $(TILE_VIEWS)/shell_tile_fast.lib)
TILE_GDS ?= $(TILE_VIEWS)/shell_tile.gds
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/shell_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_FAST_LIB)
TILE_TYPICAL_LIB = $(wildcard $(TILE_VIEWS)/shell_tile_typical.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_TYPICAL_LIB)
export ADDITIONAL_GDS = $(TILE_GDS)

# Floorplan: outline, macro places and pin regions from the generator
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Keep the synchronizers' stages plain and off the chains, so that no chain ends on a first stage
export SCAN_SKIP = *_sync.stages* *_reset.stage*
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Pins and routing: signals on M2 to M7, supply on M8 and M9
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# Placement: the top's three core chains and its ring chain are stitched and the port buffers kept after global
# placement, and setup is repaired after detailed placement
# The crossbar's bank and tile registers and the spine copies gather in the bands at the middle of the die, where
# the global router ran out of M6 between the header SRAMs and over the south tiles. A target density of 0.40 in
# place of 0.55 spreads them along the bands into the empty channels between SRAM pairs.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_after.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
export SCAN_CHAINS = 16 clk 17 clk 18 clk 19 ring_clk

# Clock tree: the SRAMs join the register tree after the build, then the SDC is read again and timing repaired
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_before.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_after.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl

# Settings of a variant, after the base's
-include $(LEVEL_DIR)/$(FLOW_VARIANT).mk
