# Hand-off views of the top level

HANDOFF := build/handoff
TOP_RESULTS := build/flow/shell_tester/results/asap7/shell_tester/base

.PHONY: handoff

# Collect the routed top, its abstract and timing views, and the pin order
handoff:
	$(MAKE) --no-print-directory gds LEVEL=shell_tester
	$(MAKE) --no-print-directory views LEVEL=shell_tester
	$(MAKE) --no-print-directory check-figures LEVEL=shell_tester
	mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/shell_tester.gds
	cp $(TOP_RESULTS)/views/shell_tester.lef $(HANDOFF)/shell_tester.lef
	cp $(TOP_RESULTS)/views/shell_tester_slow.lib $(HANDOFF)/shell_tester_ss.lib
	cp $(TOP_RESULTS)/views/shell_tester_fast.lib $(HANDOFF)/shell_tester_ff.lib
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/shell_tester.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/shell_tester.spef
	cp flow/constraints/shell_tester_func.sdc $(HANDOFF)/shell_tester_func.sdc
	cp flow/constraints/shell_tester_shift.sdc $(HANDOFF)/shell_tester_shift.sdc
	cp build/checks/shell_tester/pin_order.txt $(HANDOFF)/shell_tester_pin_order.txt
	@ls -l $(HANDOFF)
