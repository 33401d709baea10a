# Fourth base of the top: the speed grade at CORE_PERIOD_PS

# Floorplan settings written for this variant, with the pins of release 1.0 held
-include $(WORK_HOME)/floorplan_$(FLOW_VARIANT).mk
export FOOTPRINT_TCL = $(LEVEL_DIR)/hold_pins.tcl

# The grade's functional constraints
export SDC_FILE = $(CURDIR)/flow/constraints/shell_tester_func_grade.sdc

# Spare modules as on the third base, each with a tie-high cell
export POST_PDN_TCL = $(LEVEL_DIR)/spares.tcl
export SPARE_TIE_HIGH = 1

# The tree is built of the platform's buffers alone, as on the third base, since hold repair may use delay cells
export CTS_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
	BUFx24_ASAP7_75t_L

# Power priced in placement and every repair, as on the third base, but no slack is spent on it and nothing is
# downsized after global routing: at the grade's period those changes left the global route 1,046 tracks over the
# adjusted capacity ahead of detailed routing, against 328 without them (run record 25)
export POWER_WEIGHT = 3
export POWER_SPEND_SLACK =
export PRE_GLOBAL_PLACE_TCL = $(POWER_SETTINGS_TCL)
export PRE_RESIZE_TCL = $(POWER_SETTINGS_TCL)
export PRE_DETAIL_PLACE_TCL = $(POWER_SETTINGS_TCL)

# Every net is routed again from the start ahead of detailed routing, and the routed layout's timing is repaired,
# as on the third base
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/detail_route_before.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/routed_outputs.tcl
export ROUTED_SETUP_MARGIN = 0
export ROUTED_HOLD_MARGIN = 10

# The routed layout's repair counts each output's setup as the flat reading of the whole macro counts it
# (output_reference.tcl, routed_outputs.tcl). Read flat at SS, the routed fourth bases put the budgets' reference
# register's early clock arrival at 423 to 425 ps, 10 to 12 ps before that of the top's own reference register
# (run record 27). The repair times each output's setup from 423 ps, with no reference register and no credit for
# the clock path that the output's register shares with the reference register (15.4 ps at least), which covers the
# gap between the repair's extraction and sign-off's on the outputs' long wires: timed from 435 ps, the repair ended
# at +1.8 ps and the flat reading on sign-off's parasitics at -5.9 ps on the east edge's result outputs, 240 um from
# their registers. The repair prices every net exactly. Only the routed repair reads the figure: at the tree's
# repair, placement's wire estimates put the outputs 150 ps short, and repairing them there cost the inputs and the
# paths between registers slack. The figure follows both levels' clock trees: re-derive it with 'make port-paths'
# whenever either tree changes.
export OUTPUT_REFERENCE_PS = 423
export OUTPUT_REFERENCE_CLOCK = clk
export ROUTED_EXACT_EXTRACTION = 1
