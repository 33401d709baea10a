# Tools of the project's own checks

# The simulator, through a call that keeps its options here
CHECK_SIMULATE = tools/simulate.sh

# The timer, one Tcl session a call
CHECK_TIMER = $(PNR_EXE) -no_splash -exit

export SIM_EXE CHECK_SIMULATE CHECK_TIMER
