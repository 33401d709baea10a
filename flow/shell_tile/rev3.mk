# Third base of the tile

# Release 1.0's synthesis, outline and pins, laid out again for power
-include $(WORK_HOME)/floorplan_rev3.mk

# Power priced in placement and every repair. Only placement spends the slack beyond its target on power, which
# takes the upsized flops down. The repairs after the tree keep their margins, because the tile's timing view states
# its period without the credit for shared clock paths, which those repairs count.
export POWER_WEIGHT = 1
export POWER_SPEND_SLACK = place
export PRE_GLOBAL_PLACE_TCL = $(POWER_SETTINGS_TCL)
export PRE_RESIZE_TCL = $(POWER_SETTINGS_TCL)
export PRE_DETAIL_PLACE_TCL = $(POWER_SETTINGS_TCL)
