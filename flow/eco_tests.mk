# Tests of the metal-only ECO's refusals, on small inputs

ECO_TEST_DIR = build/eco_tests
ECO_TEST_CASES = tests/cases/eco
ECO_TEST_DIFF_SCRIPT ?= flow/eco/eco_diff.py
ECO_TEST_APPLY_SCRIPT ?= flow/eco/eco_apply.tcl
ECO_TEST_SPARES ?= spare_*
ECO_TEST_REACH ?= $(ECO_SPARE_REACH)
ECO_TEST_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# The apply tests set the hold margin this far above the moved endpoint's hold slack, and the setup margin this far
# above its setup slack, in ps
ECO_TEST_HOLD_RAISE ?= 5
ECO_TEST_SETUP_RAISE ?= 10

# The stop after four spare buffers is tested with the hold margin this far above the hold slack, which four buffers
# cannot reach, in ps
ECO_TEST_HOLD_STOP_RAISE ?= 500

# Layout of the apply tests, from a hand-written netlist through the flow's stages
ECO_TEST_DESIGN = eco_apply_case
ECO_TEST_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/common/flow_targets.mk \
	DESIGN_CONFIG=$(CURDIR)/$(ECO_TEST_CASES)/apply/config.mk WORK_HOME=$(CURDIR)/$(ECO_TEST_DIR)/flow \
	NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS)
ECO_TEST_RESULTS = $(ECO_TEST_DIR)/flow/results/asap7/$(ECO_TEST_DESIGN)/base
ECO_TEST_INPUTS = $(addprefix $(ECO_TEST_CASES)/apply/,design.v design.sdc config.mk spares.tcl)

.PHONY: eco-tests eco-tests-diff eco-tests-apply

eco-tests: eco-tests-diff eco-tests-apply
	@echo "eco-tests: every test passed"

# Refusals of the comparison, each beside its good twin
eco-tests-diff:
	@echo "eco-tests: comparison refusals"
	python3 tests/eco/test_eco_diff.py --script $(ECO_TEST_DIFF_SCRIPT) --cases $(ECO_TEST_CASES)/diff \
		--liberty $(ECO_LIBERTY) --lef $(ECO_TEST_LEF) --spares '$(ECO_TEST_SPARES)' --spare-reach $(ECO_TEST_REACH) \
		--out $(ECO_TEST_DIR)/diff

# Route the small layout, redone only when one of its inputs changes
$(ECO_TEST_RESULTS)/6_final.odb: $(ECO_TEST_INPUTS)
	@echo "eco-tests: routing the small layout"
	rm -rf $(ECO_TEST_DIR)/flow
	mkdir -p $(ECO_TEST_RESULTS)
	cp $(ECO_TEST_CASES)/apply/design.v $(ECO_TEST_RESULTS)/1_2_yosys.v
	cp $(ECO_TEST_CASES)/apply/design.sdc $(ECO_TEST_RESULTS)/1_2_yosys.sdc
	$(ECO_TEST_FLOW) do-1_synth > $(ECO_TEST_DIR)/layout.log 2>&1 || (tail -20 $(ECO_TEST_DIR)/layout.log; exit 1)
	$(foreach stage,floorplan place cts route finish,$(ECO_TEST_FLOW) do-$(stage) >> $(ECO_TEST_DIR)/layout.log 2>&1 \
		|| (tail -20 $(ECO_TEST_DIR)/layout.log; exit 1) &&) true
	@echo "eco-tests: small layout routed"

# Hold repair with spare buffers and its stop, the setup stop, a taken spare, a cone of three gates and an input
# held high, on that layout
eco-tests-apply: $(ECO_TEST_RESULTS)/6_final.odb
	@echo "eco-tests: apply script"
	python3 tests/eco/test_eco_apply.py --results $(ECO_TEST_RESULTS) --new $(ECO_TEST_CASES)/apply/new.v \
		--chain $(ECO_TEST_CASES)/apply/new_chain.v --high $(ECO_TEST_CASES)/apply/new_high.v \
		--diff-script $(ECO_TEST_DIFF_SCRIPT) --apply-script $(abspath $(ECO_TEST_APPLY_SCRIPT)) \
		--liberty $(ECO_LIBERTY) --lef $(ECO_TEST_LEF) --spares '$(ECO_TEST_SPARES)' --spare-reach $(ECO_TEST_REACH) \
		--logs $(ECO_TEST_DIR)/flow/logs/asap7/$(ECO_TEST_DESIGN) --out $(ECO_TEST_DIR)/apply \
		--hold-raise $(ECO_TEST_HOLD_RAISE) --setup-raise $(ECO_TEST_SETUP_RAISE) \
		--hold-stop-raise $(ECO_TEST_HOLD_STOP_RAISE) -- $(ECO_TEST_FLOW)
