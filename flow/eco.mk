# Functional ECOs on the released top

ECO ?= eco1
ECO_LEVEL = shell_tester

# Start database: release 1.0's top (base) or another layout variant of it, such as rev2 with its spare cells. An
# ECO on any other base is metal-only unless told otherwise, and is built as the variant BASE_ECO.
ECO_BASE ?= $(VARIANT)
# ECO 2 copies 341 gates, far more than the spare modules hold, so it places new cells on every base
ECO_MODE_eco2 = all
ECO_MODE ?= $(or $(ECO_MODE_$(ECO)),$(if $(filter base,$(ECO_BASE)),all,metal))
ECO_VARIANT = $(if $(filter base,$(ECO_BASE)),$(ECO),$(ECO_BASE)_$(ECO))
ifeq ($(filter all metal,$(ECO_MODE)),)
$(error ECO_MODE is all or metal, not $(ECO_MODE))
endif

# Spare cells and their ties, by the floorplan's naming. A spare is taken only within 100 um of every pin of the
# gate's nets, because the x1 spares' output slew at SS reaches the 320 ps limit at about 150 um of average wire.
ECO_SPARES = spare_*
ECO_SPARE_REACH = 100
ECO_DIFF_MODE = $(if $(filter metal,$(ECO_MODE)),--spares '$(ECO_SPARES)' --spare-reach $(ECO_SPARE_REACH))

ECO_DIR = build/$(ECO_VARIANT)
# The patched sources depend on the patches alone, so every base shares them. An ECO made on the sources of an
# earlier one (ECO_BEFORE_NAME) applies that ECO's patches first.
ECO_BEFORE_eco2 = eco1
ECO_SRC = build/$(ECO)/src
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_PATCHES = $(sort $(wildcard $(foreach name,$(ECO_BEFORE_$(ECO)) $(ECO),eco/$(name)/*.patch)))
ECO_START = build/flow/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO_BASE)
ECO_RESULTS = build/flow/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
# The tile that the start database places, and the start's own synthesis
ECO_TILE_VIEWS = build/flow/shell_tile/results/asap7/shell_tile/$(BLOCK_VARIANT)/views
ECO_START_SYNTH = build/flow/$(ECO_LEVEL)/synth$(SYNTH_SUFFIX)
ECO_FLOW = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT)

# Cell views for the comparison: the slow corner's functions and the macros' pins
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ECO_LEFS = $(foreach name,fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef) \
	$(ECO_TILE_VIEWS)/shell_tile.lef

.PHONY: eco eco-sources eco-stages eco-synth eco-diff eco-apply eco-finish eco-gds eco-views eco-except

# Build the start database, then the ECO on it
eco:
	$(MAKE) --no-print-directory gds LEVEL=$(ECO_LEVEL) $(if $(filter-out base,$(ECO_BASE)),VARIANT=$(ECO_BASE))
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory eco-views LEVEL=$(ECO_LEVEL)

# Copy the released sources and apply the ECO's patches to the copy, in name order
# The copy is made beside the folder, in a folder of this make's own so that two calls side by side never share it,
# and synced into it by content, so that a run that reads the folder meanwhile never finds it empty
ECO_SRC_NEW := $(ECO_SRC).new.$(shell echo $$$$)
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: eco/$(ECO) holds no patch"; exit 1; }
	rm -rf $(ECO_SRC_NEW)
	mkdir -p $(ECO_SRC_NEW) $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC_NEW)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-sources: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC_NEW) < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_SRC_NEW)/ $(ECO_SRC)/
	rm -rf $(ECO_SRC_NEW)

# Synthesize the patched RTL with the release's script and settings. The source list is the level's, so a call of
# eco-synth, eco-diff, eco-apply or eco-finish alone needs LEVEL=shell_tester.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(LEVEL_RTL_FILES))
eco-synth:
	@test "$(LEVEL)" = "$(ECO_LEVEL)" || { echo "eco-synth: run with LEVEL=$(ECO_LEVEL), or the tile's source list is taken"; exit 1; }
	@mkdir -p $(ECO_STAMPS)
	@printf '%s\n' $(foreach V,SYNTH_LIB_FILES SYNTH_DONT_USE SYNTH_SDC SYNTH_BLACKBOXES $(SYNTH_EXTRA_VARIABLES),'$V=$($V)') > $(ECO_STAMPS)/synth.variables
	$(STAGE) synth synth - $(ECO_DIR)/synth/netlist.v $(ECO_STAMPS)/synth.variables \
		$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_EXTRA_FILES) -- $(MAKE) --no-print-directory do-eco-synth

do-eco-synth: export SYNTH_DIR = $(ECO_DIR)/synth
do-eco-synth: export SYNTH_RTL_FILES = $(ECO_RTL)
do-eco-synth:
	@mkdir -p $(ECO_RESULTS) $(SYNTH_DIR)
	$(PIN) $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04|^cells|^registers|^area|^worst" $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/netlist.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_START)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc

# Compare the new netlist with the routed database, register by register, and write the patch list
eco-diff: eco-synth
	@printf '%s\n' $(foreach V,ECO_BASE ECO_MODE ECO_SPARES ECO_SPARE_REACH,'$V=$($V)') > $(ECO_STAMPS)/diff.variables
	$(STAGE) diff synth synth $(ECO_DIR)/changes.tcl $(ECO_STAMPS)/diff.variables \
		flow/eco/eco_diff.py $(ECO_START)/6_final.v $(ECO_START)/6_final.def $(ECO_START_SYNTH)/registers.tsv \
		$(ECO_TILE_VIEWS)/shell_tile.lef -- $(MAKE) --no-print-directory do-eco-diff

do-eco-diff:
	python3 flow/eco/eco_diff.py --new $(ECO_DIR)/synth/netlist.v --new-registers $(ECO_DIR)/synth/registers.tsv \
		--start $(ECO_START)/6_final.v --start-registers $(ECO_START_SYNTH)/registers.tsv \
		--start-def $(ECO_START)/6_final.def --liberty $(ECO_LIBERTY) --lef $(ECO_LEFS) \
		--inserted 'scan_in*' 'scan_out*' --prefix $(ECO) --tcl $(ECO_DIR)/changes.tcl --report $(ECO_DIR)/changes.txt \
		$(ECO_DIFF_MODE)

# Apply the patch list to the routed database: new cells placed, or spares wired in a metal-only change, and the
# touched nets routed again
eco-apply: eco-diff
	$(ECO_FLOW) write-flow-variables FLOW_VARIABLES_FILE=$(CURDIR)/$(ECO_STAMPS)/apply.variables
	$(STAGE) apply route diff $(ECO_RESULTS)/6_1_fill.odb $(ECO_STAMPS)/apply.variables \
		flow/eco/eco_apply.tcl $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(ECO_START)/6_final.spef \
		-- $(MAKE) --no-print-directory do-eco-apply

do-eco-apply:
	$(ECO_FLOW) do-eco ECO_SCRIPT=$(CURDIR)/flow/eco/eco_apply.tcl ECO_START_ODB=$(CURDIR)/$(ECO_START)/6_final.odb \
		ECO_START_SDC=$(CURDIR)/$(ECO_START)/6_final.sdc ECO_START_SPEF=$(CURDIR)/$(ECO_START)/6_final.spef \
		ECO_CHANGES=$(CURDIR)/$(ECO_DIR)/changes.tcl
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

# Final report, netlist, parasitics and DEF of the ECO'd database, then its GDS with the tile merged
eco-finish: eco-apply
	$(ECO_FLOW) write-flow-variables FLOW_VARIABLES_FILE=$(CURDIR)/$(ECO_STAMPS)/finish.variables
	$(STAGE) finish final apply $(ECO_RESULTS)/6_final.odb $(ECO_STAMPS)/finish.variables -- \
		$(MAKE) --no-print-directory do-eco-finish

do-eco-finish:
	$(ECO_FLOW) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

eco-gds: eco-finish
	$(STAGE) gds final finish $(ECO_RESULTS)/6_final.gds $(ECO_STAMPS)/finish.variables -- \
		$(ECO_FLOW) do-gds

# Views of the ECO'd top for the hand-off
eco-views: eco-gds
	$(ECO_FLOW) do-views VIEW_STAGE=6_final
	python3 flow/common/block_gds.py --gds $(ECO_RESULTS)/6_final.gds --top $(ECO_LEVEL) \
		--out $(ECO_RESULTS)/views/$(ECO_LEVEL).gds

# The removed gates that the ECO's sign-off configuration excepts from its frozen placement, against the patch list
eco-except:
	python3 scripts/frozen_except.py --check --changes $(ECO_DIR)/changes.tcl --config signoff/$(ECO_LEVEL)_$(ECO_VARIANT).toml

# The project's own checks on the ECO'd top, with the tile that its start database places and the patched sources
ECO_TILE_SIGNOFF = build/signoff/shell_tile$(if $(filter-out base,$(BLOCK_VARIANT)),_$(BLOCK_VARIANT))
ECO_CHECK_VARS = LEVEL=$(ECO_LEVEL) CHECKS=build/checks/$(ECO_VARIANT) CHECK_SOURCE=$(ECO_SRC) \
	CHECK_DESIGN=designs/$(ECO_LEVEL)_$(ECO).json CHECK_LEVEL_RESULTS=$(ECO_RESULTS) CHECK_BLOCK_VARIANT=$(BLOCK_VARIANT) \
	CHECK_RESULTS='build/flow/{name}/results/asap7/{name}/$(BLOCK_VARIANT);$(ECO_LEVEL)=$(ECO_RESULTS)' \
	CHECK_SIGNOFF='build/signoff;shell_tile=$(ECO_TILE_SIGNOFF);$(ECO_LEVEL)=build/signoff/$(ECO_LEVEL)_$(ECO_VARIANT)'

# The check variables follow the top's level settings, such as the tile variant that the base places, so they are
# expanded in a call of the top's level
.PHONY: eco-checks eco-checks-level
eco-checks:
	$(MAKE) --no-print-directory eco-checks-level LEVEL=$(ECO_LEVEL)

eco-checks-level:
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS)

# Picture of the ECO'd top, drawn as the released top's is
.PHONY: eco-picture
eco-picture:
	@test "$(LEVEL)" = "$(ECO_LEVEL)" || { echo "eco-picture: run with LEVEL=$(ECO_LEVEL), or the tile's views are read"; exit 1; }
	$(ECO_FLOW) do-picture PICTURE_DEF=$(CURDIR)/$(ECO_RESULTS)/6_final.def \
		PICTURE_FILE=$(CURDIR)/$(ECO_DIR)/$(ECO_LEVEL)_$(ECO_VARIANT)_routed.png PICTURE_RESOLUTION=$(PICTURE_ROUTED_RESOLUTION)

# Share of each unit's registers with a free spare of each type within the ECO's reach, on a base with spares
SPARE_REACH_BASE ?= rev2
SPARE_REACH_START = build/flow/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(SPARE_REACH_BASE)

.PHONY: spare-reach
spare-reach:
	$(PIN) python3 scripts/spare_reach.py --netlist $(SPARE_REACH_START)/6_final.v --def $(SPARE_REACH_START)/6_final.def \
		--liberty $(ECO_LIBERTY) --lef $(ECO_LEFS) --spares '$(ECO_SPARES)' --reach $(ECO_SPARE_REACH) \
		--module flow/$(ECO_LEVEL)/spares.tcl --out build/checks/$(SPARE_REACH_BASE)/spare_reach.tsv
