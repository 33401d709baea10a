# Shell tester build

LEVEL ?= shell_tile
THREADS ?= 6
CPUS ?= 0-5
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/grade.mk
include flow/grade.mk
include flow/$(LEVEL)/level.mk

# A variant is a second layout of a level from the same synthesis, with settings of its own (flow/LEVEL/VARIANT.mk)
VARIANT ?= base
BUILD := build/flow/$(LEVEL)
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/$(VARIANT)
REPORTS := $(BUILD)/reports/asap7/$(LEVEL)/$(VARIANT)
BASE_RESULTS := $(BUILD)/results/asap7/$(LEVEL)/base
ifeq ($(VARIANT),base)
STAMPS := $(BUILD)/stamps
VARIANT_FLOW_VARS :=
else
STAMPS := $(BUILD)/stamps/$(VARIANT)
VARIANT_FLOW_VARS := FLOW_VARIANT=$(VARIANT)
endif
PIN := taskset -c $(CPUS)

FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/common/flow_targets.mk \
	DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) $(VARIANT_FLOW_VARS) $(if $(FLOW_DONT_USE),DONT_USE_CELLS='$(FLOW_DONT_USE)')
STAGE = flow/common/stage.sh

.PHONY: all blocks synth floorplan place cts route finish gds views picture picture-routed timing check-floorplan clean

all: route

# Synthesis. A level's settings may name further variables and files that its synthesis reads
# (SYNTH_EXTRA_VARIABLES, SYNTH_EXTRA_FILES).
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(SYNTH_MACRO_LIBS)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
export DESIGN_NAME := $(LEVEL)
export SYNTH_DIR = $(BUILD)/synth$(SYNTH_SUFFIX)
export SYNTH_THREADS = $(THREADS)
export SYNTH_LIB_FILES = $(SYNTH_LIBS)
export SYNTH_DONT_USE
export SYNTH_RTL_FILES = $(RTL_FILES)
export SYNTH_SDC = $(FUNC_SDC)
export SYNTH_BLACKBOXES

# Views of the hardened levels that this one places
BLOCK_VARIANT ?= base
blocks:
	$(foreach block,$(LEVEL_BLOCKS),$(MAKE) --no-print-directory views LEVEL=$(block) VARIANT=$(BLOCK_VARIANT) &&) true

# The base synthesizes its level's sources, as does a variant with sources of its own (VARIANT_SOURCES names the
# target that writes them); any other variant copies the base's synthesis
ifeq ($(VARIANT),base)
VARIANT_SYNTH = own
endif
ifneq ($(VARIANT_SOURCES),)
VARIANT_SYNTH = own
endif

ifeq ($(VARIANT_SYNTH),own)
synth: blocks $(VARIANT_SOURCES)
	@mkdir -p $(STAMPS)
	@printf '%s\n' $(foreach V,SYNTH_LIB_FILES SYNTH_DONT_USE SYNTH_RTL_FILES SYNTH_SDC SYNTH_BLACKBOXES $(SYNTH_EXTRA_VARIABLES),'$V=$($V)') > $(STAMPS)/synth.variables
	$(STAGE) synth synth - $(RESULTS)/1_synth.odb $(STAMPS)/synth.variables \
		$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_EXTRA_FILES) -- $(MAKE) --no-print-directory do-synth

do-synth:
	@mkdir -p $(RESULTS) $(SYNTH_DIR)
	$(PIN) $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04|^cells|^registers|^area|^worst" $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/netlist.v $(RESULTS)/1_2_yosys.v
	printf 'set scan_en_free 1\nsource %s\n' $(FUNC_SDC) > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	python3 flow/common/synth_figures.py $(RESULTS)/1_2_yosys.v --json $(SYNTH_DIR)/figures.json
else
# A variant starts from the base's synthesis, copied unchanged
VARIANT_NEEDS ?= synth
synth:
	$(MAKE) --no-print-directory $(VARIANT_NEEDS) VARIANT=base
	@mkdir -p $(STAMPS)
	@printf '%s\n' $(foreach V,SYNTH_LIB_FILES SYNTH_DONT_USE SYNTH_RTL_FILES SYNTH_SDC SYNTH_BLACKBOXES $(SYNTH_EXTRA_VARIABLES),'$V=$($V)') > $(STAMPS)/synth.variables
	$(STAGE) synth synth - $(RESULTS)/1_synth.odb $(STAMPS)/synth.variables \
		$(BASE_RESULTS)/1_synth.odb $(BASE_RESULTS)/1_2_yosys.v $(SYNTH_EXTRA_FILES) -- $(MAKE) --no-print-directory do-variant-synth

# The flow's constraints are written anew, since a speed grade reads its own functional SDC
do-variant-synth:
	@mkdir -p $(RESULTS)
	cp $(addprefix $(BASE_RESULTS)/,1_synth.odb 1_synth.sdc 1_2_yosys.v) $(RESULTS)/
	printf 'set scan_en_free 1\nsource %s\n' $(FUNC_SDC) > $(RESULTS)/1_2_yosys.sdc
endif

# Layout stages, each skipped while the hash of its inputs is unchanged. A stage's own settings are written before
# its variables are read for the hash (the floorplan's outline and macro places, which the level's configuration
# includes), so that a first build and a later call hash the same values.
define layout_stage
$(1): $(2)
	@mkdir -p $(STAMPS)
	$(6)
	$$(FLOW) write-flow-variables FLOW_VARIABLES_FILE=$(CURDIR)/$(STAMPS)/$(1).variables
	$(STAGE) $(1) $(3) $(2) $(RESULTS)/$(4) $(STAMPS)/$(1).variables $(5) -- $$(MAKE) --no-print-directory do-$(1)
endef

# A variant writes its floorplan settings under its own name, and lists further floorplan inputs of its own
FLOORPLAN_SETTINGS = python3 flow/$(LEVEL)/floorplan.py --synth $(SYNTH_DIR) \
	--out $(BUILD)/floorplan$(if $(VARIANT_FLOW_VARS),_$(VARIANT)).mk $(if $(VARIANT_FLOW_VARS),--variant $(VARIANT)) \
	$(FLOORPLAN_ARGS)
FLOORPLAN_ARGS ?=
FLOORPLAN_INPUTS ?=
$(eval $(call layout_stage,floorplan,synth,floorplan,2_floorplan.odb,flow/$(LEVEL)/floorplan.py $(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,place,floorplan,place,3_place.odb,))
$(eval $(call layout_stage,cts,place,cts,4_cts.odb,))
$(eval $(call layout_stage,route,cts,route,5_route.odb,))
$(eval $(call layout_stage,finish,route,final,6_final.odb,))

do-floorplan:
	$(FLOORPLAN_SETTINGS)
	$(FLOW) do-floorplan

do-place:
	$(FLOW) do-place
	$(FLOW) write-def STAGE_ODB=3_place

do-cts:
	$(FLOW) do-cts

do-route:
	$(FLOW) do-route
	$(FLOW) write-def STAGE_ODB=5_route

do-finish:
	$(FLOW) do-finish

$(eval $(call layout_stage,gds,finish,final,6_final.gds,))

do-gds:
	$(FLOW) do-gds

# Abstract views of a hardened level, from the final stage unless told an earlier one
VIEW_STAGE ?= 6_final
VIEW_NEEDS = $(word $(firstword $(subst _, ,$(VIEW_STAGE))),synth floorplan place cts route finish)
views: $(VIEW_NEEDS)
	$(FLOW) do-views VIEW_STAGE=$(VIEW_STAGE)
	$(MAKE) --no-print-directory gds
	python3 flow/common/block_gds.py --gds $(RESULTS)/6_final.gds --top $(LEVEL) --out $(RESULTS)/views/$(LEVEL).gds

# Picture of the placed layout, in um a pixel
PICTURE_RESOLUTION ?= 0.1
picture: place
	$(FLOW) do-picture PICTURE_DEF=$(CURDIR)/$(RESULTS)/3_place.def \
		PICTURE_FILE=$(CURDIR)/$(BUILD)/$(LEVEL)$(if $(VARIANT_FLOW_VARS),_$(VARIANT))_placed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION)

# Picture of the routed layout, supply straps left out so that the cells and signal wires show, about 1,000
# pixels wide at the top
PICTURE_ROUTED_RESOLUTION ?= 0.47
picture-routed: finish
	$(FLOW) do-picture PICTURE_DEF=$(CURDIR)/$(RESULTS)/6_final.def \
		PICTURE_FILE=$(CURDIR)/$(BUILD)/$(LEVEL)$(if $(VARIANT_FLOW_VARS),_$(VARIANT))_routed.png PICTURE_RESOLUTION=$(PICTURE_ROUTED_RESOLUTION)

# Timing of a saved stage, with failing endpoints split by unit: each mode with its own constraints at each corner
# alone, as sign-off times them
REPORT_STAGE ?= 3_place
REPORT_CORNERS ?= slow fast
REPORT_MODES ?= func=$(CURDIR)/$(FUNC_SDC) shift=$(CURDIR)/$(SHIFT_SDC)
timing:
	@mkdir -p $(REPORTS)
	$(FLOW) do-timing REPORT_STAGE=$(REPORT_STAGE) REPORT_FILE=$(CURDIR)/$(REPORTS)/timing_$(REPORT_STAGE).txt \
		REPORT_CORNERS='$(REPORT_CORNERS)' REPORT_MODES='$(REPORT_MODES)'

# Floorplan and scan targets, on the placed design unless told another stage
CHECK_STAGE ?= 3_place
check-floorplan: place
ifeq ($(LEVEL),shell_tester)
	python3 flow/shell_tester/check_floorplan.py --def $(RESULTS)/$(CHECK_STAGE).def \
		--lef build/flow/shell_tile/results/asap7/shell_tile/$(BLOCK_VARIANT)/views/shell_tile.lef \
		$(foreach lib,$(SYNTH_MACRO_LIBS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(basename $(notdir $(lib))).lef) \
		--variables $(STAMPS)/place.variables $(if $(CHECK_SPARES),--spares $(CHECK_SPARES)) \
		$(if $(CHECK_TIE_HIGHS),--tie-highs $(CHECK_TIE_HIGHS))
else
	python3 scripts/check_floorplan.py --level $(LEVEL) --results $(RESULTS) \
		--stage $(CHECK_STAGE) --variables $(STAMPS)/place.variables
endif

clean:
	rm -rf $(BUILD)

include flow/checks.mk
include flow/bench.mk
include flow/ci.mk
include flow/handoff.mk
include flow/signoff.mk
include flow/eco.mk
include flow/eco_tests.mk
include flow/power.mk
