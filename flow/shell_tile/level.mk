# Shell tile sources

RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
FUNC_SDC = flow/constraints/shell_tile_func.sdc
SHIFT_SDC = flow/constraints/shell_tile_shift.sdc

# A tile holds no macros and places no other level
SYNTH_BLACKBOXES =
SYNTH_MACRO_LIBS =
LEVEL_BLOCKS =

# Third base: the own checks beside the top's third base, and its hold cells
ifneq ($(filter rev3%,$(VARIANT)),)
CHECKS = build/checks/rev3
CHECK_RESULTS = build/flow/{name}/results/asap7/{name}/rev3
CHECK_SIGNOFF = build/signoff;shell_tile=build/signoff/shell_tile_rev3

# Free the kit's delay cells for hold repair, as at the top's third base
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG*
endif
