# Continuous integration

SIGNOFF_JOBS ?= 12
CI_OUT := build/signoff
CI_LEVELS := shell_tile shell_tester
placed_def = build/flow/$(1)/results/asap7/$(1)/$(or $(2),base)/3_place.def

.PHONY: ci ci-tools ci-model ci-function ci-layout ci-flow ci-early ci-checks ci-eco-tests check-flow-results-cases

# The function checks and the layout steps run side by side, because the sign-off command's mutant runs and the
# flow's single-threaded steps each leave most of the cores idle. The ECOs' patched sources are made first, so that
# the two sides later find them unchanged.
ci: ci-tools ci-model
	$(MAKE) --no-print-directory eco-sources ECO=eco1
	$(MAKE) --no-print-directory eco-sources ECO=eco2
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-function ci-layout
	@echo "ci: every step passed"

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory ci-eco-tests

# Check that every command the steps call is installed
ci-tools:
	python3 scripts/check_commands.py make python3 patch rsync verilator signoff klayout $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE)

# Reference model and its committed vectors
ci-model:
	python3 -m unittest discover -s model
	python3 model/gen_vectors.py --check

# Lock, design, testbench, coverage and mutants at each level, the testbench at L = 4 and 2, lock, design and
# testbench of the second base, lock and design of the third and fourth bases, and ECO 2's patched testbench on its
# patched RTL, which holds ECO 1's patches too. ECO 1's own configurations on release 1.0's top and on the second base
# (releases 1.1 and 2.0), which the delivered release does not need, are left to make signoff SIGNOFF_SET=all.
ci-function:
	signoff run signoff/shell_tester.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tester_function
	signoff run signoff/shell_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tile_function
	$(MAKE) --no-print-directory bench-lanes
	signoff run signoff/shell_tester_rev2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tester_rev2_function
	$(foreach level,$(CI_LEVELS),$(foreach rev,rev3 rev4,signoff run signoff/$(level)_$(rev).toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_$(level)_$(rev)_function &&)) true
	$(MAKE) --no-print-directory eco-sources ECO=eco2
	signoff run signoff/shell_tester_rev4_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_shell_tester_rev4_eco2_function
	$(MAKE) --no-print-directory bench-lanes BENCH_DESIGN=designs/shell_tester_eco2.json CHECK_SOURCE=build/eco2/src \
		BENCH_OUT=build/bench/eco2

# Full-size flow of the newest release's levels, the fourth bases, through detailed routing, and ECO 2 on the fourth
# base of the top. They hold release 1.0's outline and pins, so release 1.0's layouts of both levels are built first,
# without a check of their own; make signoff rebuilds and judges every base.
ci-flow:
	$(MAKE) --no-print-directory views LEVEL=shell_tile
	$(MAKE) --no-print-directory views LEVEL=shell_tile VARIANT=rev4
	$(MAKE) --no-print-directory timing LEVEL=shell_tile VARIANT=rev4 REPORT_STAGE=6_final
	$(MAKE) --no-print-directory finish LEVEL=shell_tester VARIANT=rev4
	$(MAKE) --no-print-directory timing LEVEL=shell_tester VARIANT=rev4 REPORT_STAGE=6_final
	$(foreach level,$(CI_LEVELS),python3 scripts/check_flow_results.py --level $(level) --variant rev4 &&) true
	$(MAKE) --no-print-directory eco ECO=eco2 VARIANT=rev4
	$(MAKE) --no-print-directory eco-except ECO=eco2 VARIANT=rev4

# The flow check on hand-written reports: a listed row's figure bounds the routed value, and a row without a figure
# fails
FLOW_CASES = tests/cases/flow_results
check-flow-results-cases:
	@echo "check-flow-results-cases: figures within the listed ones pass"
	$(foreach level,$(CI_LEVELS),python3 scripts/check_flow_results.py --level $(level) --variant rev4 --build $(FLOW_CASES)/within/flow --pending $(FLOW_CASES)/pending &&) true
	@echo "check-flow-results-cases: figures worse than the listed ones fail"
	$(foreach level,$(CI_LEVELS),! python3 scripts/check_flow_results.py --level $(level) --variant rev4 --build $(FLOW_CASES)/worse/flow --pending $(FLOW_CASES)/pending &&) true
	@echo "check-flow-results-cases: a listed row without a figure fails"
	! python3 scripts/check_flow_results.py --level shell_tile --variant rev4 --build $(FLOW_CASES)/within/flow --pending $(FLOW_CASES)/pending_unparsed
	@echo "check-flow-results-cases: every case gave its outcome"

# Constraints and taps of each placed level
ci-early:
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level)_rev4.toml --early $(call placed_def,$(level),rev4) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_$(level)_rev4_early &&) true

# Supply feed points, the grade's period, floorplan and scan targets, and equivalence of the last netlists
ci-checks: check-supply-points check-supply-points-eco check-flow-results-cases
	python3 scripts/check_grade_period.py signoff/shell_tile_rev4.toml signoff/shell_tester_rev4.toml
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory check-floorplan LEVEL=$(level) VARIANT=rev4 &&) true
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory equiv LEVEL=$(level) VARIANT=rev4 &&) true

# Refusals of the metal-only ECO and its apply script, on small inputs
ci-eco-tests:
	$(MAKE) --no-print-directory eco-tests
