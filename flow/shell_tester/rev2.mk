# Second base of the top

# Floorplan settings written for this variant, with the pins of release 1.0 held
-include $(WORK_HOME)/floorplan_rev2.mk
export FOOTPRINT_TCL = $(LEVEL_DIR)/hold_pins.tcl

# Spare modules, placed and fixed once the grid is in, ahead of the function's cells
export POST_PDN_TCL = $(LEVEL_DIR)/spares.tcl
