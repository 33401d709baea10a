# Attempt of the grade at the top: the third base's settings, with slack spent on power and recovery after global
# routing
include $(LEVEL_DIR)/rev4.mk
export POWER_SPEND_SLACK = place tree route
export POWER_RECOVERY_PERCENT = 100
export POWER_RECOVERY_MARGIN = 5
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/recover_power.tcl
