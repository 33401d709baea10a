# Project targets inside the open flow

.PHONY: write-flow-variables
write-flow-variables:
	$(file >$(FLOW_VARIABLES_FILE),$(foreach V,$(ISSUE_VARIABLES_NAMES),$V=$($V)$(newline)))
	@true

.PHONY: write-def
write-def:
	$(OPENROAD_CMD) -no_splash $(COMMON_DIR)/write_def.tcl

.PHONY: do-views
do-views:
	CORNERS=slow VIEW_CORNER=slow $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/write_views.tcl
	CORNERS=fast VIEW_CORNER=fast $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/write_views.tcl
	CORNERS=typical VIEW_CORNER=typical $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/write_views.tcl

.PHONY: do-picture
do-picture:
	python3 $(COMMON_DIR)/picture.py --def $(PICTURE_DEF) --png $(PICTURE_FILE) --resolution $(PICTURE_RESOLUTION)

.PHONY: do-timing
do-timing:
	$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
		REPORT_CORNER=$(corner) REPORT_SDC=$(word 2,$(subst =, ,$(mode))) \
		REPORT_FILE=$(REPORT_FILE).$(word 1,$(subst =, ,$(mode)))_$(corner) \
		$(OPENROAD_CMD) -no_splash $(COMMON_DIR)/report_timing.tcl > $(REPORT_FILE).$(word 1,$(subst =, ,$(mode)))_$(corner).log 2>&1 \
		|| (tail $(REPORT_FILE).$(word 1,$(subst =, ,$(mode)))_$(corner).log; exit 1);))
	python3 $(COMMON_DIR)/timing_modes.py --out $(REPORT_FILE) \
		--parts $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(word 1,$(subst =, ,$(mode)))_$(corner)))
	python3 $(COMMON_DIR)/timing_by_unit.py $(REPORT_FILE).ends > $(REPORT_FILE).units
	cat $(REPORT_FILE) $(REPORT_FILE).units

.PHONY: do-eco
do-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(RESULTS_DIR)
	$(OPENROAD_CMD) -no_splash $(ECO_SCRIPT) > $(LOG_DIR)/eco.log 2>&1 || (tail -30 $(LOG_DIR)/eco.log; exit 1)
	grep "^eco:" $(LOG_DIR)/eco.log
