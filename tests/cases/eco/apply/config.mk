# Apply tests layout settings

export PLATFORM = asap7
export DESIGN_NAME = eco_apply_case
export DESIGN_NICKNAME = eco_apply_case
export CASE_DIR = $(CURDIR)/tests/cases/eco/apply
export SDC_FILE = $(CASE_DIR)/design.sdc

# Cells and corners, as the top's
export ASAP7_USE_VT = LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# A small outline with room for one spare module beside the function
export DIE_AREA = 0 0 30 30
export CORE_AREA = 2.16 2.16 27.864 27.864
export PLACE_DENSITY = 0.30

# Spare module, placed and fixed once the grid is in
export POST_PDN_TCL = $(CASE_DIR)/spares.tcl

# Routing and margins, as the top's
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1
