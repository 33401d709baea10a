# Tool settings

# Executables
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis, run from the project root
SYNTH_COMMAND = $(SYNTH_EXE) tools/synth.tcl

# The open flow runs every layout stage in the place-and-route tool
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# Bound the skew of the tree, so that port registers stay near the mean arrival
FLOW_TOOL_VARS += CTS_ARGS='-max_skew 30'

# Turn off the router's noise repair before global routing, which no sign-off
# limit asks for and which overflowed the top's spine
FLOW_TOOL_VARS += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/route_settings.tcl
