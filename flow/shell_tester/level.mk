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

# Third base: ECO 1's patched sources synthesized again, laid out for power around the tile's third base, with
# release 1.0's pins held from its final layout
ifeq ($(VARIANT),rev3)
REV3_ECO = eco1
RTL_FILES := $(addprefix build/$(REV3_ECO)/src/,$(RTL_FILES))
VARIANT_SOURCES = rev3-sources
SYNTH_SUFFIX = _$(VARIANT)
LEVEL_BLOCKS = shell_tile
BLOCK_VARIANT = rev3
export TILE_VIEWS = $(CURDIR)/build/flow/shell_tile/results/asap7/shell_tile/rev3/views
FLOORPLAN_ARGS = --hold-pins $(BASE_RESULTS)/6_final.def
FLOORPLAN_INPUTS = $(BASE_RESULTS)/6_final.def

# Free the kit's delay cells for hold repair, which the platform bars with every other cell of a fraction of unit
# drive. One delay cell stands for a chain of two-input buffers in front of an SRAM or a scan input. The platform
# sets the list after the design's settings, so it goes on the flow's command line.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG*

# Eleven spare modules of 13 gates, each with a tie-high cell beside its tie-low cells
CHECK_SPARES = 143
CHECK_TIE_HIGHS = 11

# Own checks of the third base, on the patched sources and beside the tile's third base
CHECKS = build/checks/rev3
CHECK_SOURCE = build/$(REV3_ECO)/src
CHECK_DESIGN = designs/shell_tester_$(REV3_ECO).json
CHECK_BLOCK_VARIANT = rev3
CHECK_RESULTS = build/flow/{name}/results/asap7/{name}/rev3
CHECK_SIGNOFF = build/signoff;shell_tile=build/signoff/shell_tile_rev3;shell_tester=build/signoff/shell_tester_rev3

.PHONY: rev3-sources
rev3-sources:
	$(MAKE) --no-print-directory finish LEVEL=shell_tester VARIANT=base
	$(MAKE) --no-print-directory eco-sources ECO=$(REV3_ECO)
endif
