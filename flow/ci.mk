# Continuous integration

SIGNOFF_JOBS ?= 12
CI_OUT := build/signoff
CI_LEVELS := shell_tile shell_tester
placed_def = build/flow/$(1)/results/asap7/$(1)/$(or $(2),base)/3_place.def

.PHONY: ci ci-tools ci-model ci-function ci-flow ci-early ci-checks ci-eco-tests

ci: ci-tools ci-model ci-function ci-flow ci-early ci-checks ci-eco-tests
	@echo "ci: every step passed"

# Check that every command the steps call is installed
ci-tools:
	python3 scripts/check_commands.py make python3 patch rsync verilator signoff klayout $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE)

# Reference model and its committed vectors
ci-model:
	python3 -m unittest discover -s model
	python3 model/gen_vectors.py --check

# Lock, design, testbench, coverage and mutants at each level, the testbench at L = 4 and 2, and the ECO's patched
# testbench on its patched RTL
ci-function:
	signoff run signoff/shell_tester.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tester_function
	signoff run signoff/shell_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tile_function
	$(MAKE) --no-print-directory bench-lanes
	$(MAKE) --no-print-directory eco-sources ECO=eco1
	signoff run signoff/shell_tester_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tester_eco1_function
	$(MAKE) --no-print-directory bench-lanes BENCH_DESIGN=designs/shell_tester_eco1.json CHECK_SOURCE=build/eco1/src \
		BENCH_OUT=build/bench/eco1
	signoff run signoff/shell_tester_rev2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tester_rev2_function
	signoff run signoff/shell_tester_rev2_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tester_rev2_eco1_function
	signoff run signoff/shell_tile_rev3.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tile_rev3_function
	signoff run signoff/shell_tester_rev3.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tester_rev3_function

# Full-size flow of each level through detailed routing, the second base's and the third bases' too
ci-flow:
	$(MAKE) --no-print-directory finish LEVEL=shell_tile
	$(MAKE) --no-print-directory timing LEVEL=shell_tile REPORT_STAGE=6_final
	$(MAKE) --no-print-directory views LEVEL=shell_tile
	$(MAKE) --no-print-directory finish LEVEL=shell_tester
	$(MAKE) --no-print-directory timing LEVEL=shell_tester REPORT_STAGE=6_final
	$(MAKE) --no-print-directory finish LEVEL=shell_tester VARIANT=rev2
	$(MAKE) --no-print-directory timing LEVEL=shell_tester VARIANT=rev2 REPORT_STAGE=6_final
	$(MAKE) --no-print-directory views LEVEL=shell_tile VARIANT=rev3
	$(MAKE) --no-print-directory timing LEVEL=shell_tile VARIANT=rev3 REPORT_STAGE=6_final
	$(MAKE) --no-print-directory finish LEVEL=shell_tester VARIANT=rev3
	$(MAKE) --no-print-directory timing LEVEL=shell_tester VARIANT=rev3 REPORT_STAGE=6_final
	$(foreach level,$(CI_LEVELS),python3 scripts/check_flow_results.py --level $(level) &&) true
	python3 scripts/check_flow_results.py --level shell_tester --variant rev2
	$(foreach level,$(CI_LEVELS),python3 scripts/check_flow_results.py --level $(level) --variant rev3 &&) true

# Constraints and taps of each placed level
ci-early:
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level).toml --early $(call placed_def,$(level)) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_$(level)_early &&) true
	signoff run signoff/shell_tester_rev2.toml --early $(call placed_def,shell_tester,rev2) -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/ci_shell_tester_rev2_early
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level)_rev3.toml --early $(call placed_def,$(level),rev3) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_$(level)_rev3_early &&) true

# Supply feed points, floorplan and scan targets, and equivalence of the last netlists
ci-checks: check-supply-points check-supply-points-eco
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory check-floorplan LEVEL=$(level) &&) true
	$(MAKE) --no-print-directory check-floorplan LEVEL=shell_tester VARIANT=rev2
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory check-floorplan LEVEL=$(level) VARIANT=rev3 &&) true
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory equiv LEVEL=$(level) &&) true
	$(MAKE) --no-print-directory equiv LEVEL=shell_tester VARIANT=rev2
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory equiv LEVEL=$(level) VARIANT=rev3 &&) true

# Refusals of the metal-only ECO and its apply script, on small inputs
ci-eco-tests:
	$(MAKE) --no-print-directory eco-tests
