# Shell tile sources

RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
FUNC_SDC = flow/constraints/shell_tile_func.sdc
SHIFT_SDC = flow/constraints/shell_tile_shift.sdc

# A tile holds no macros and places no other level
SYNTH_BLACKBOXES =
SYNTH_MACRO_LIBS =
LEVEL_BLOCKS =
