# Synthesis of a speed grade

# The release's synthesis script, run with the grade's layout-estimate figures (tools/synth_grade.tcl), for the tile;
# and run as it stands, for the top. A grade's level gives each the period that synthesis aims at.
SYNTH_GRADE_COMMAND = $(SYNTH_EXE) tools/synth_grade.tcl
SYNTH_RELEASE_COMMAND = $(SYNTH_EXE) tools/synth.tcl
SYNTH_GRADE_FILES = tools/synth_grade.tcl tools/grade.mk

# The layout's repair settings of a speed grade (tools/grade_settings.tcl), which the repairs after placement, after
# the tree, after global routing and after detailed routing source
FLOW_TOOL_VARS += REPAIR_SETTINGS_TCL=$(CURDIR)/tools/grade_settings.tcl
