# Project checks beyond sign-off

include tools/checks.mk
include tools/equiv.mk

CHECKS ?= build/checks
CHECK_THREADS ?= 4
CHECK_RESULTS ?= build/flow/{name}/results/asap7/{name}/base
CHECK_LEVEL_RESULTS ?= $(RESULTS)
CHECK_SIGNOFF ?= build/signoff
CHECK_DESIGN ?= design.json
CHECK_BLOCK_VARIANT ?= base
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
export CHECK_THREADS

# Hardened levels that this one places, and its clocks
CHECK_BLOCKS = $(SYNTH_BLACKBOXES)
CHECK_CLOCKS_shell_tile = clk
CHECK_CLOCKS_shell_tester = clk ring_clk
CHECK_CLOCKS = $(CHECK_CLOCKS_$(LEVEL))

# Sources: the whole design in RTL, the RTL above a level's own netlist, the macros' models and the bench. An ECO
# points CHECK_SOURCE at its patched copy.
CHECK_SOURCE ?= .
CHECK_RTL = $(CHECK_SOURCE)/rtl
CHECK_MODELS = $(sort $(wildcard $(CHECK_RTL)/sim/*.sv))
CHECK_DESIGN_RTL = $(sort $(wildcard $(CHECK_RTL)/common/*.sv $(CHECK_RTL)/tile/*.sv $(CHECK_RTL)/top/*.sv))
CHECK_LEVEL_RTL_shell_tile = $(sort $(wildcard $(CHECK_RTL)/common/*.sv $(CHECK_RTL)/tile/*.sv))
CHECK_LEVEL_RTL_shell_tester = $(CHECK_DESIGN_RTL) $(CHECK_MODELS)
CHECK_RTL_ABOVE_shell_tile = $(sort $(wildcard $(CHECK_RTL)/common/*.sv $(CHECK_RTL)/top/*.sv))
CHECK_RTL_ABOVE_shell_tester =
CHECK_LEVEL_MODELS_shell_tester = $(CHECK_MODELS)
CHECK_BENCH ?=

# Cell libraries of each corner, with the memories' one view
check_liberty = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) $(SYNTH_MACRO_LIBS)
export CHECK_LIBERTY_SS = $(call check_liberty,SS)
export CHECK_LIBERTY_FF = $(call check_liberty,FF)
export CHECK_LIBERTY_TT = $(call check_liberty,TT)

# Sizes of every master: the kit's cells, the memories and the blocks' abstracts
CHECK_LEFS = $(wildcard $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_*.lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_*.lef) \
	$(foreach lib,$(SYNTH_MACRO_LIBS),$(CHECK_PLATFORM)/lef/$(basename $(notdir $(lib))).lef) \
	$(foreach block,$(CHECK_BLOCKS),build/flow/$(block)/results/asap7/$(block)/$(CHECK_BLOCK_VARIANT)/views/$(block).lef)

# Stage whose DEF gives the layout figures
FIGURES_STAGE ?= 6_final

CHECK_BLOCK_NETLISTS = $(foreach block,$(CHECK_BLOCKS),--block build/flow/$(block)/results/asap7/$(block)/$(CHECK_BLOCK_VARIANT)/6_final.v)

.PHONY: checks check-scan check-reset check-flat-timing check-figures check-power

checks: check-scan check-reset check-figures check-power $(if $(CHECK_BLOCKS),check-flat-timing)

check-scan:
	python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(CHECK_LEVEL_RESULTS)/6_final.v $(CHECK_BLOCK_NETLISTS) \
		$(addprefix --model ,$(CHECK_LEVEL_MODELS_$(LEVEL))) --platform $(CHECK_PLATFORM) \
		--clocks "$(CHECK_CLOCKS)" --out $(CHECKS)

check-reset:
	python3 scripts/reset_states.py --level $(LEVEL) --rtl $(CHECK_LEVEL_RTL_$(LEVEL)) \
		--platform $(CHECK_PLATFORM) --out $(CHECKS)

check-flat-timing:
	@test -n "$(CHECK_BLOCKS)" || { echo "check-flat-timing: $(LEVEL) places no hardened level"; exit 1; }
	python3 scripts/flat_timing.py --level $(LEVEL) --blocks $(CHECK_BLOCKS) --results '$(CHECK_RESULTS)' \
		--signoff '$(CHECK_SIGNOFF)' --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) --out $(CHECKS)

# Port paths of a level with its blocks, read flat and alone, for the port budgets' record; it judges nothing
PORT_PATHS_NAMED ?=
.PHONY: port-paths
port-paths:
	@test -n "$(CHECK_BLOCKS)" || { echo "port-paths: $(LEVEL) places no hardened level"; exit 1; }
	python3 scripts/port_paths.py --level $(LEVEL) --blocks $(CHECK_BLOCKS) --results '$(CHECK_RESULTS)' \
		--signoff '$(CHECK_SIGNOFF)' --sdc $(FUNC_SDC) $(if $(PORT_PATHS_NAMED),--named $(PORT_PATHS_NAMED)) --out $(CHECKS)

# Slack of a level alone, beside its margin between registers, which leaves the port budgets out
.PHONY: register-timing
register-timing:
	python3 scripts/flat_timing.py --level $(LEVEL) --results '$(CHECK_RESULTS)' \
		--signoff '$(CHECK_SIGNOFF)' --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) --out $(CHECKS)

check-figures:
	python3 scripts/block_figures.py --level $(LEVEL) --blocks $(CHECK_BLOCKS) --results '$(CHECK_RESULTS)' \
		--signoff '$(CHECK_SIGNOFF)' --stage $(FIGURES_STAGE) --lef $(CHECK_LEFS) --sdc $(FUNC_SDC) --out $(CHECKS)

check-power:
	python3 scripts/power_ratios.py --level $(LEVEL) --blocks $(CHECK_BLOCKS) --results '$(CHECK_RESULTS)' \
		--signoff '$(CHECK_SIGNOFF)' --rtl $(CHECK_DESIGN_RTL) --rtl-rest $(CHECK_RTL_ABOVE_$(LEVEL)) --models $(CHECK_MODELS) \
		--design $(CHECK_DESIGN) $(if $(CHECK_BENCH),--bench $(CHECK_BENCH)) --sdc $(FUNC_SDC) --platform $(CHECK_PLATFORM) \
		$(if $(CHECK_PERIOD_NS),--period-ns $(CHECK_PERIOD_NS)) --out $(CHECKS)
