# Third base of the top

# Floorplan settings written for this variant, with the pins of release 1.0 held
-include $(WORK_HOME)/floorplan_rev3.mk
export FOOTPRINT_TCL = $(LEVEL_DIR)/hold_pins.tcl

# Spare modules as on the second base, each with a tie-high cell
export POST_PDN_TCL = $(LEVEL_DIR)/spares.tcl
export SPARE_TIE_HIGH = 1

# Power priced in placement and every repair, which may spend the slack beyond each target on it
export POWER_WEIGHT = 1
export POWER_SPEND_SLACK = 1
export PRE_GLOBAL_PLACE_TCL = $(POWER_SETTINGS_TCL)
export PRE_RESIZE_TCL = $(POWER_SETTINGS_TCL)
export PRE_DETAIL_PLACE_TCL = $(POWER_SETTINGS_TCL)

# Downsize and raise the threshold of gates off the critical paths after global routing, keeping 5 ps of setup
export POWER_RECOVERY_PERCENT = 100
export POWER_RECOVERY_MARGIN = 5
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/recover_power.tcl
