# Shell tile sources

RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
FUNC_SDC = flow/constraints/shell_tile_func.sdc
SHIFT_SDC = flow/constraints/shell_tile_shift.sdc

# A tile holds no macros and places no other level
SYNTH_BLACKBOXES =
SYNTH_MACRO_LIBS =
LEVEL_BLOCKS =

# Third base: the own checks beside the top's third base
ifeq ($(VARIANT),rev3)
CHECKS = build/checks/rev3
CHECK_RESULTS = build/flow/{name}/results/asap7/{name}/rev3
CHECK_SIGNOFF = build/signoff;shell_tile=build/signoff/shell_tile_rev3
endif
