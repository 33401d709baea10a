# Attempt 2 of the grade (run record 25): attempt 1 with repairs that aim 5 ps past setup, at 3% of area for 1% of
# the period, and a clock tree of SLVT buffers

include $(LEVEL_DIR)/rev4_a1.mk
export SETUP_SLACK_MARGIN = 5
export GRADE_AREA_PER_PERIOD = 3
export CTS_BUFFERS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
	BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
	BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
