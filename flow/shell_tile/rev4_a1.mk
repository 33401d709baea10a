# Attempt 1 of the grade (run record 25): synthesis at the grade's period, scan chains kept together by clock net,
# and the repairs of release 1.0's tile (15 ps of setup margin, 10 of hold)

-include $(WORK_HOME)/floorplan_$(FLOW_VARIANT).mk
export FOOTPRINT_TCL = $(CURDIR)/flow/shell_tester/hold_pins.tcl
export SDC_FILE = $(CURDIR)/flow/constraints/shell_tile_func_grade.sdc
export SCAN_STITCH_GROUPS = 1
