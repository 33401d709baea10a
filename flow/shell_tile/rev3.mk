# Third base of the tile

# Release 1.0's synthesis, outline and pins, laid out again for power
-include $(WORK_HOME)/floorplan_rev3.mk

# Power priced in placement and every repair. No repair spends slack beyond its target on it, because the tile's
# timing view states its period without the credit for shared clock paths, which the later repairs count.
export POWER_WEIGHT = 1
export PRE_GLOBAL_PLACE_TCL = $(POWER_SETTINGS_TCL)
export PRE_RESIZE_TCL = $(POWER_SETTINGS_TCL)
export PRE_DETAIL_PLACE_TCL = $(POWER_SETTINGS_TCL)
export POWER_TREE_UNPRICED = 1
