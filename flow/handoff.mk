# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_LEVELS := shell_tile shell_tester
HANDOFF_CORNERS ?= SS FF TT

# Release 4.1: the fourth base of the tile and the fourth base of the top after ECO 2, the speed grade, with its
# functional constraints at the grade's period. HANDOFF_RELEASE=4.0 hands off the fourth bases as released, 3.0 the
# third bases, 2.0 release 1.0's tile with the second base of the top after ECO 1 in metal, 1.1 release 1.0's tile
# and top after ECO 1, and 1.0 both levels as released.
HANDOFF_RELEASE ?= 4.1
HANDOFF_TILE_4.1 = rev4
HANDOFF_TOP_4.1 = rev4_eco2
HANDOFF_TILE_4.0 = rev4
HANDOFF_TOP_4.0 = rev4
HANDOFF_TILE_3.0 = rev3
HANDOFF_TOP_3.0 = rev3
HANDOFF_TILE_2.0 = base
HANDOFF_TOP_2.0 = rev2_eco1
HANDOFF_TILE_1.1 = base
HANDOFF_TOP_1.1 = eco1
HANDOFF_TILE_1.0 = base
HANDOFF_TOP_1.0 = base
HANDOFF_TILE = $(HANDOFF_TILE_$(HANDOFF_RELEASE))
HANDOFF_TOP = $(HANDOFF_TOP_$(HANDOFF_RELEASE))
HANDOFF_VARIANT = $(if $(filter shell_tester,$(LEVEL)),$(HANDOFF_TOP),$(HANDOFF_TILE))
HANDOFF_RESULTS = build/flow/{name}/results/asap7/{name}/$(HANDOFF_TILE);shell_tester=build/flow/shell_tester/results/asap7/shell_tester/$(HANDOFF_TOP)
HANDOFF_LEVEL_RESULTS = build/flow/$(LEVEL)/results/asap7/$(LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_CHECKS = build/checks$(if $(filter-out base,$(HANDOFF_VARIANT)),/$(HANDOFF_VARIANT))
HANDOFF_FOLDER = $(HANDOFF)/$(LEVEL)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_LEVEL_RESULTS)/views/$(LEVEL),.gds .lef _slow.lib _fast.lib _typical.lib)

# A release of a speed grade hands off the grade's functional constraints, at the period that its levels set
HANDOFF_GRADE_4.1 = rev4
HANDOFF_GRADE_4.0 = rev4
HANDOFF_GRADE = $(HANDOFF_GRADE_$(HANDOFF_RELEASE))
HANDOFF_FUNC_SDC = $(if $(HANDOFF_GRADE),flow/constraints/$(LEVEL)_func_grade.sdc,$(FUNC_SDC))
ifneq ($(HANDOFF_GRADE),)
export CORE_PERIOD_PS = $(GRADE_PERIOD_PS)
endif

.PHONY: handoff handoff-level handoff-sdc handoff-pins check-supply-points check-supply-points-eco

# Collect every level as make signoff left it. Nothing is rebuilt here, so a missing view stops the target.
handoff: check-supply-points check-supply-points-eco
	@test -n "$(HANDOFF_TOP)" || { echo "handoff: no release $(HANDOFF_RELEASE); take 4.1, 4.0, 3.0, 2.0, 1.1 or 1.0"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory handoff-level LEVEL=$(level) &&) true
	@ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

# Copy the layout, abstract, timing views, netlist and parasitics, then write the constraints and pin order
handoff-level:
	rm -rf $(HANDOFF_FOLDER)
	mkdir -p $(HANDOFF_FOLDER)
	@for view in $(HANDOFF_VIEWS); do \
		test -f $$view || { echo "handoff: $$view is missing; run make signoff first"; exit 1; }; \
		test $$view -nt $(HANDOFF_LEVEL_RESULTS)/6_final.odb || { echo "handoff: $$view is older than the final database"; exit 1; }; \
	done
	cp $(HANDOFF_LEVEL_RESULTS)/views/$(LEVEL).gds $(HANDOFF_FOLDER)/$(LEVEL).gds
	cp $(HANDOFF_LEVEL_RESULTS)/views/$(LEVEL).lef $(HANDOFF_FOLDER)/$(LEVEL).lef
	cp $(HANDOFF_LEVEL_RESULTS)/views/$(LEVEL)_slow.lib $(HANDOFF_FOLDER)/$(LEVEL)_ss.lib
	cp $(HANDOFF_LEVEL_RESULTS)/views/$(LEVEL)_fast.lib $(HANDOFF_FOLDER)/$(LEVEL)_ff.lib
	cp $(HANDOFF_LEVEL_RESULTS)/views/$(LEVEL)_typical.lib $(HANDOFF_FOLDER)/$(LEVEL)_tt.lib
	cp $(HANDOFF_LEVEL_RESULTS)/6_final.v $(HANDOFF_FOLDER)/$(LEVEL).v
	cp $(HANDOFF_LEVEL_RESULTS)/6_final.spef $(HANDOFF_FOLDER)/$(LEVEL).spef
	$(MAKE) --no-print-directory handoff-sdc handoff-pins
	cp $(HANDOFF_CHECKS)/$(LEVEL)/power_figures.txt $(HANDOFF_FOLDER)/$(LEVEL)_power.txt

# Constraints of each mode and corner with the port references resolved, each timed again alone
handoff-sdc:
	python3 scripts/handoff_sdc.py --level $(LEVEL) --blocks $(CHECK_BLOCKS) --results '$(HANDOFF_RESULTS)' \
		--mode func=$(HANDOFF_FUNC_SDC) --mode shift=$(SHIFT_SDC) --corners $(HANDOFF_CORNERS) \
		--handoff $(HANDOFF) --out $(HANDOFF_CHECKS)

handoff-pins:
	python3 scripts/pin_order.py --def $(HANDOFF_LEVEL_RESULTS)/6_final.def --out $(HANDOFF_FOLDER)/$(LEVEL)_pin_order.txt

# The static-drop analysis must read the feed points that the bump plan gives
check-supply-points:
	python3 scripts/supply_points.py --check

check-supply-points-eco:
	$(foreach config,eco1 rev2 rev2_eco1 rev3 rev4 rev4_eco2,python3 scripts/supply_points.py --check --config signoff/shell_tester_$(config).toml &&) true
