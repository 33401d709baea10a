# Second functional ECO on the fourth base: the fourth base's settings

include $(LEVEL_DIR)/rev4.mk
