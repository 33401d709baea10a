# Trial of the tile's fourth base (run record 27): the routed repair prices every net exactly, prices 1% of period at
# 20% of area, routes a round for any gain, aims 3 ps past setup, and runs again once the constraints have picked the
# port budgets' reference register anew on the repaired tree. The budgets count from the register nearest the mean
# clock arrival, which the repair picks with both corners loaded and the final report and sign-off pick at one
# corner; on the fourth base the picks differ by up to 3 ps on the input paths into the frame engine's multiplier
# registers. The trial's flow report read +1.5 ps (the fourth base -1.6 ps) and sign-off's slack check +1.7 ps
# setup and +0.06 ps hold; its views moved the top's placement and clock tree, which is why release 4.0 keeps the
# fourth base.

include $(LEVEL_DIR)/rev4.mk
export ROUTED_SETUP_MARGIN = 3
export ROUTED_EXACT_EXTRACTION = 1
export ROUTED_ALL_GAINS = 1
export ROUTED_REPICK = 1
export GRADE_ROUTED_AREA_PER_PERIOD = 20
