# Equivalence of the last netlist with the RTL

# A layout variant starts from the base's synthesis, and its stamps are the base's, unless it synthesizes sources of
# its own
EQUIV_SYNTH_STAMPS = $(if $(filter own,$(VARIANT_SYNTH)),$(STAMPS),$(BUILD)/stamps)

EQUIV_WALL_S ?= 3600

.PHONY: equiv
equiv:
	EQUIV_LEVEL=$(LEVEL) EQUIV_ROOT=$(CURDIR) EQUIV_RESULTS=$(CURDIR)/$(RESULTS) \
	EQUIV_SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) EQUIV_STAMPS=$(EQUIV_SYNTH_STAMPS) \
	EQUIV_DIR=$(realpath build)/$(patsubst build/%,%,$(CHECKS))/$(LEVEL)/equiv \
	EQUIV_RTL="$(RTL_FILES)" EQUIV_HASH_FILES="$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_EXTRA_FILES)" \
	EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES)" EQUIV_LIBERTY="$(CHECK_LIBERTY_SS)" EQUIV_CLOCKS="$(CHECK_CLOCKS)" \
	EQUIV_THREADS=$(CHECK_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) PNR_EXE=$(PNR_EXE) \
	tools/equiv.sh
