# Shell tester sources

# Views of release 1.0's tile, around which release 1.0's top is built
BASE_TILE_VIEWS = $(CURDIR)/build/flow/shell_tile/results/asap7/shell_tile/base/views

RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/shell_tile.sv
# The same list inside a patched copy of the sources, for the ECOs
LEVEL_RTL_FILES := $(RTL_FILES)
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

# Release 1.0's top is built around release 1.0's tile, not around the tile views that this variant exports
.PHONY: rev3-sources
rev3-sources:
	$(MAKE) --no-print-directory finish LEVEL=shell_tester VARIANT=base TILE_VIEWS=$(BASE_TILE_VIEWS)
	$(MAKE) --no-print-directory eco-sources ECO=$(REV3_ECO)
endif

# Fourth base: the speed grade at CORE_PERIOD_PS. ECO 1's patched sources synthesized again at SYNTH_PERIOD_PS, the
# grade's aim, laid out around the tile's fourth base with release 1.0's pins held from its final layout. Trials of
# the grade (rev4_NAME) take the same settings and a file of their own.
ifneq ($(filter rev4%,$(VARIANT)),)
export CORE_PERIOD_PS ?= $(GRADE_PERIOD_PS)
SYNTH_PERIOD_PS ?= $(GRADE_SYNTH_PERIOD_PS)
CHECK_PERIOD_NS = $(shell python3 -c "print($(CORE_PERIOD_PS) / 1000)")
FUNC_SDC = flow/constraints/shell_tester_func_grade.sdc
REV4_ECO = eco1
RTL_FILES := $(addprefix build/$(REV4_ECO)/src/,$(RTL_FILES))
VARIANT_SOURCES = rev4-sources
SYNTH_SUFFIX = _$(VARIANT)
SYNTH_COMMAND = env CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH_RELEASE_COMMAND)
SYNTH_EXTRA_VARIABLES = SYNTH_PERIOD_PS
SYNTH_EXTRA_FILES = flow/constraints/grade_period.sdc
LEVEL_BLOCKS = shell_tile
BLOCK_VARIANT ?= rev4
export TILE_VIEWS ?= $(CURDIR)/build/flow/shell_tile/results/asap7/shell_tile/$(BLOCK_VARIANT)/views
FLOORPLAN_ARGS = --hold-pins $(BASE_RESULTS)/6_final.def
FLOORPLAN_INPUTS = $(BASE_RESULTS)/6_final.def

# Free the kit's delay cells for hold repair, as on the third base
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG*

# Eleven spare modules of 13 gates, each with a tie-high cell beside its tie-low cells
CHECK_SPARES = 143
CHECK_TIE_HIGHS = 11

# Own checks of the fourth base, on the patched sources and beside the tile's fourth base
CHECKS = build/checks/$(VARIANT)
CHECK_SOURCE = build/$(REV4_ECO)/src
CHECK_DESIGN = designs/shell_tester_$(REV4_ECO).json
CHECK_BLOCK_VARIANT = $(BLOCK_VARIANT)
CHECK_RESULTS = build/flow/{name}/results/asap7/{name}/$(BLOCK_VARIANT);shell_tester=$(RESULTS)
CHECK_SIGNOFF = build/signoff;shell_tile=build/signoff/shell_tile_$(BLOCK_VARIANT);shell_tester=build/signoff/$(LEVEL)_$(VARIANT)

# Release 1.0's top is built around release 1.0's tile, not around the tile views that this variant exports
.PHONY: rev4-sources
rev4-sources:
	$(MAKE) --no-print-directory finish LEVEL=shell_tester VARIANT=base TILE_VIEWS=$(BASE_TILE_VIEWS)
	$(MAKE) --no-print-directory eco-sources ECO=$(REV4_ECO)
endif
