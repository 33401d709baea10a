# Power breakdown of a signed-off layout

# Release 2.0's power runs and layouts of each level
POWER_RUN_shell_tile = build/signoff/breakdown_tile20
POWER_RUN_shell_tester = build/signoff/breakdown_top20
POWER_RESULTS_shell_tile = build/flow/shell_tile/results/asap7/shell_tile/base
POWER_RESULTS_shell_tester = build/flow/shell_tester/results/asap7/shell_tester/rev2_eco1
POWER_CONFIG_shell_tile = signoff/shell_tile.toml
POWER_CONFIG_shell_tester = signoff/shell_tester_rev2_eco1.toml
POWER_RTL_shell_tile = rtl/tile/shell_tile.sv
POWER_RTL_shell_tester = rtl/top/shell_tester.sv
POWER_BLOCKS_shell_tile =
POWER_BLOCKS_shell_tester = shell_tile=$(POWER_RUN_shell_tile)

# Release 3.0's: the third bases' own sign-off runs (POWER_RELEASE=3.0)
POWER_RELEASE ?= 2.0
ifeq ($(POWER_RELEASE),3.0)
POWER_RUN_shell_tile = build/signoff/shell_tile_rev3
POWER_RUN_shell_tester = build/signoff/shell_tester_rev3
POWER_RESULTS_shell_tile = build/flow/shell_tile/results/asap7/shell_tile/rev3
POWER_RESULTS_shell_tester = build/flow/shell_tester/results/asap7/shell_tester/rev3
POWER_CONFIG_shell_tile = signoff/shell_tile_rev3.toml
POWER_CONFIG_shell_tester = signoff/shell_tester_rev3.toml
POWER_OUT ?= build/power/$(LEVEL)_rev3
endif

POWER_RUN ?= $(POWER_RUN_$(LEVEL))
POWER_RESULTS ?= $(POWER_RESULTS_$(LEVEL))
POWER_CONFIG ?= $(POWER_CONFIG_$(LEVEL))
POWER_RTL ?= $(POWER_RTL_$(LEVEL))
POWER_BLOCKS ?= $(POWER_BLOCKS_$(LEVEL))
POWER_SPARES ?= spare_*
POWER_OUT ?= build/power/$(LEVEL)
POWER_CPUS ?= 12-13

# Typical cells of every threshold, and the macros' views that the power run itself read
power_liberty = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
POWER_LIBERTY = $(call power_liberty,LVT SLVT RVT)
POWER_MACRO_LIBERTY = $(wildcard $(POWER_RUN)/power/macro*.lib)

POWER_TEST_CASES = tests/cases/power
POWER_TEST_OUT = build/power_tests

.PHONY: power-breakdown power-breakdown-tests

power-breakdown:
	taskset -c $(POWER_CPUS) python3 scripts/power_breakdown.py --run $(POWER_RUN) \
		--netlist $(POWER_RESULTS)/6_final.v --def $(POWER_RESULTS)/6_final.def \
		--liberty $(POWER_LIBERTY) $(POWER_MACRO_LIBERTY) --rtl $(POWER_RTL) --config $(POWER_CONFIG) \
		$(if $(POWER_BLOCKS),--block $(POWER_BLOCKS)) --spares '$(POWER_SPARES)' --out $(POWER_OUT)

# Small layouts of one good case and its broken copies, each of which must stop the script
power-breakdown-tests:
	taskset -c $(POWER_CPUS) python3 $(POWER_TEST_CASES)/run_cases.py --script scripts/power_breakdown.py \
		--cases $(POWER_TEST_CASES) --liberty $(call power_liberty,LVT SLVT) --out $(POWER_TEST_OUT)
