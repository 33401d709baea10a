# Third base of the top

# Floorplan settings written for this variant, with the pins of release 1.0 held
-include $(WORK_HOME)/floorplan_rev3.mk
export FOOTPRINT_TCL = $(LEVEL_DIR)/hold_pins.tcl

# Spare modules as on the second base, each with a tie-high cell
export POST_PDN_TCL = $(LEVEL_DIR)/spares.tcl
export SPARE_TIE_HIGH = 1

# The tree is built of the platform's buffers alone, since the delay cells that hold repair may use were taken as
# clock buffers too, and two of them broke the slew and capacitance limits on the wires to the SRAMs
export CTS_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
	BUFx24_ASAP7_75t_L

# Power priced in placement and every repair, which spend the slack beyond their targets on it
export POWER_WEIGHT = 3
export POWER_SPEND_SLACK = place tree route
export PRE_GLOBAL_PLACE_TCL = $(POWER_SETTINGS_TCL)
export PRE_RESIZE_TCL = $(POWER_SETTINGS_TCL)
export PRE_DETAIL_PLACE_TCL = $(POWER_SETTINGS_TCL)

# Downsize and raise the threshold of gates off the critical paths after global routing, keeping 5 ps of setup.
# The repairs and the recovery change so many cells that the global router's incremental routes ended with 811 to
# 1,212 tracks over the adjusted capacity, so every net is routed again from the start ahead of detailed routing,
# and the timing that this costs is repaired on the routed layout.
export POWER_RECOVERY_PERCENT = 100
export POWER_RECOVERY_MARGIN = 5
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/recover_power.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/detail_route_before.tcl
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export ROUTED_SETUP_MARGIN = 0
export ROUTED_HOLD_MARGIN = 10
