# Shell tester sources

RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/shell_tile.sv
FUNC_SDC = flow/constraints/shell_tester_func.sdc
SHIFT_SDC = flow/constraints/shell_tester_shift.sdc

# The tiles stay black boxes and the SRAMs are read as macros
SYNTH_BLACKBOXES = shell_tile
SYNTH_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# Second base: the same synthesis, with release 1.0's pins held from its final layout
ifeq ($(VARIANT),rev2)
VARIANT_NEEDS = finish
FLOORPLAN_ARGS = --hold-pins $(BASE_RESULTS)/6_final.def
FLOORPLAN_INPUTS = $(BASE_RESULTS)/6_final.def

# Eleven spare modules of 13 gates (doc/floorplan.rst)
CHECK_SPARES = 143

# Own checks of the second base, beside release 1.0's tile
CHECKS = build/checks/rev2
CHECK_RESULTS = build/flow/{name}/results/asap7/{name}/base;shell_tester=$(RESULTS)
CHECK_SIGNOFF = build/signoff;shell_tester=build/signoff/shell_tester_rev2
endif
