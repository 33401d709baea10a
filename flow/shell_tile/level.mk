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

# Fourth base: the speed grade at CORE_PERIOD_PS, in release 1.0's outline with release 1.0's pins held from its
# final layout. GRADE_SYNTH = grade synthesizes the tile's RTL again at SYNTH_PERIOD_PS, the grade's aim, with the
# layout-estimate figures SYNTH_GRADE_FIGURES; release takes release 1.0's netlist unchanged. Trials of the grade
# (rev4_NAME) take the same settings and a file of their own.
ifneq ($(filter rev4%,$(VARIANT)),)
export CORE_PERIOD_PS ?= $(GRADE_PERIOD_PS)
SYNTH_PERIOD_PS ?= $(GRADE_SYNTH_PERIOD_PS)
CHECK_PERIOD_NS = $(shell python3 -c "print($(CORE_PERIOD_PS) / 1000)")
FUNC_SDC = flow/constraints/shell_tile_func_grade.sdc
GRADE_SYNTH ?= grade
export SYNTH_GRADE_FIGURES ?= leak_price 0.12
ifeq ($(GRADE_SYNTH),grade)
VARIANT_SOURCES = grade-base
SYNTH_SUFFIX = _$(VARIANT)
SYNTH_COMMAND = env CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH_GRADE_COMMAND)
SYNTH_EXTRA_VARIABLES = SYNTH_PERIOD_PS SYNTH_GRADE_FIGURES
SYNTH_EXTRA_FILES = $(SYNTH_GRADE_FILES) flow/constraints/grade_period.sdc
else
VARIANT_NEEDS = finish
SYNTH_EXTRA_VARIABLES = CORE_PERIOD_PS
SYNTH_EXTRA_FILES = $(FUNC_SDC) flow/constraints/grade_period.sdc
endif
FLOORPLAN_ARGS = --outline-synth build/flow/shell_tile/synth --hold-pins $(BASE_RESULTS)/6_final.def
FLOORPLAN_INPUTS = $(BASE_RESULTS)/6_final.def build/flow/shell_tile/synth/figures.json
CHECKS = build/checks/$(VARIANT)
CHECK_RESULTS = build/flow/{name}/results/asap7/{name}/$(VARIANT)
CHECK_SIGNOFF = build/signoff;shell_tile=build/signoff/shell_tile_$(VARIANT)

# Release 1.0's layout, whose outline and pins the grade holds
.PHONY: grade-base
grade-base:
	$(MAKE) --no-print-directory finish LEVEL=shell_tile VARIANT=base
endif
