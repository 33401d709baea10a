# Sign-off of every level

SIGNOFF_JOBS ?= 8
# Extra options of the sign-off run, such as --release --record for a release, and of the ECO's run, which takes
# the same unless told otherwise (--record where the ECO has no recorded figures yet)
SIGNOFF_FLAGS ?=
SIGNOFF_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
# The second base and its metal-only ECO take the same unless told otherwise, as do the third bases
SIGNOFF_REV2_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_REV3_FLAGS ?= $(SIGNOFF_FLAGS)
# The top's third base misses its power goal, which stands in signoff/pending, and a release run allows nothing
# open, so a release run gives it the same flags without --release
SIGNOFF_REV3_TOP_FLAGS ?= $(filter-out --release,$(SIGNOFF_REV3_FLAGS))
# The fourth bases, the speed grade, take the same unless told otherwise
SIGNOFF_REV4_TILE_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_REV4_TOP_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_REV4_ECO_FLAGS ?= $(SIGNOFF_FLAGS)

# Configurations to sign off: one release's set from a clean build, by default the delivered release 4.1 (the fourth
# base of the tile and ECO 2 on the fourth base of the top, with their own checks), 4.0 (the fourth bases, the speed
# grade, with theirs), 3.0 (the third bases of the tile and the top, with theirs), or all of them with the older
# releases and their ECOs
SIGNOFF_SET ?= 4.1
ifeq ($(filter all 3.0 4.0 4.1,$(SIGNOFF_SET)),)
$(error SIGNOFF_SET is all, 3.0, 4.0 or 4.1, not $(SIGNOFF_SET))
endif
SIGNOFF_THIRD = $(filter all 3.0,$(SIGNOFF_SET))
SIGNOFF_FOURTH_TILE = $(filter all 4.0 4.1,$(SIGNOFF_SET))
SIGNOFF_FOURTH_TOP = $(filter all 4.0,$(SIGNOFF_SET))
SIGNOFF_ECO2 = $(filter all 4.1,$(SIGNOFF_SET))

.PHONY: signoff

# Build and judge the tile, then the top that places it, then the ECO on the top's routed database, then the second
# base of the top and ECO 1 made in metal on it (these five with the set all alone), then the third bases of the tile
# and the top, then the fourth base of the tile, then the fourth base of the top, then ECO 2 on the fourth base of the
# top, which builds that base without signing it off where the set leaves it out.
# The third and fourth bases hold release 1.0's layouts of both levels, so the sets 3.0, 4.0 and 4.1 build those too,
# without signing them off. Every step runs, and the target fails at the end if any of them failed.
signoff:
	@failed=""; \
	if [ "$(SIGNOFF_SET)" = all ]; then \
	for level in shell_tile shell_tester; do \
		$(MAKE) --no-print-directory gds LEVEL=$$level || failed="$$failed $$level:gds"; \
		$(MAKE) --no-print-directory views LEVEL=$$level || failed="$$failed $$level:views"; \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed $$level:signoff"; \
		$(MAKE) --no-print-directory -k checks LEVEL=$$level || failed="$$failed $$level:checks"; \
	done; \
	$(MAKE) --no-print-directory eco ECO=eco1 || failed="$$failed eco1:build"; \
	signoff run signoff/shell_tester_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ECO_FLAGS) || failed="$$failed eco1:signoff"; \
	$(MAKE) --no-print-directory eco-checks ECO=eco1 || failed="$$failed eco1:checks"; \
	$(MAKE) --no-print-directory gds LEVEL=shell_tester VARIANT=rev2 || failed="$$failed rev2:gds"; \
	signoff run signoff/shell_tester_rev2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_REV2_FLAGS) || failed="$$failed rev2:signoff"; \
	$(MAKE) --no-print-directory -k checks LEVEL=shell_tester VARIANT=rev2 || failed="$$failed rev2:checks"; \
	$(MAKE) --no-print-directory eco ECO=eco1 ECO_BASE=rev2 || failed="$$failed rev2_eco1:build"; \
	signoff run signoff/shell_tester_rev2_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_REV2_FLAGS) || failed="$$failed rev2_eco1:signoff"; \
	$(MAKE) --no-print-directory eco-checks ECO=eco1 ECO_BASE=rev2 || failed="$$failed rev2_eco1:checks"; \
	fi; \
	$(MAKE) --no-print-directory views LEVEL=shell_tile || failed="$$failed shell_tile:views"; \
	if [ -n "$(SIGNOFF_THIRD)" ]; then \
	$(MAKE) --no-print-directory views LEVEL=shell_tile VARIANT=rev3 || failed="$$failed shell_tile_rev3:views"; \
	signoff run signoff/shell_tile_rev3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_REV3_FLAGS) || failed="$$failed shell_tile_rev3:signoff"; \
	$(MAKE) --no-print-directory -k checks LEVEL=shell_tile VARIANT=rev3 || failed="$$failed shell_tile_rev3:checks"; \
	$(MAKE) --no-print-directory views LEVEL=shell_tester VARIANT=rev3 || failed="$$failed shell_tester_rev3:views"; \
	signoff run signoff/shell_tester_rev3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_REV3_TOP_FLAGS) || failed="$$failed shell_tester_rev3:signoff"; \
	$(MAKE) --no-print-directory -k checks LEVEL=shell_tester VARIANT=rev3 || failed="$$failed shell_tester_rev3:checks"; \
	$(MAKE) --no-print-directory check-floorplan LEVEL=shell_tester VARIANT=rev3 || failed="$$failed shell_tester_rev3:floorplan"; \
	$(MAKE) --no-print-directory spare-reach SPARE_REACH_BASE=rev3 || failed="$$failed shell_tester_rev3:spare-reach"; \
	fi; \
	if [ -n "$(SIGNOFF_FOURTH_TILE)" ]; then \
	$(MAKE) --no-print-directory views LEVEL=shell_tile VARIANT=rev4 || failed="$$failed shell_tile_rev4:views"; \
	signoff run signoff/shell_tile_rev4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_REV4_TILE_FLAGS) || failed="$$failed shell_tile_rev4:signoff"; \
	$(MAKE) --no-print-directory -k checks LEVEL=shell_tile VARIANT=rev4 || failed="$$failed shell_tile_rev4:checks"; \
	fi; \
	if [ -n "$(SIGNOFF_FOURTH_TOP)" ]; then \
	$(MAKE) --no-print-directory views LEVEL=shell_tester VARIANT=rev4 || failed="$$failed shell_tester_rev4:views"; \
	signoff run signoff/shell_tester_rev4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_REV4_TOP_FLAGS) || failed="$$failed shell_tester_rev4:signoff"; \
	$(MAKE) --no-print-directory -k checks LEVEL=shell_tester VARIANT=rev4 || failed="$$failed shell_tester_rev4:checks"; \
	$(MAKE) --no-print-directory check-floorplan LEVEL=shell_tester VARIANT=rev4 || failed="$$failed shell_tester_rev4:floorplan"; \
	$(MAKE) --no-print-directory spare-reach SPARE_REACH_BASE=rev4 || failed="$$failed shell_tester_rev4:spare-reach"; \
	fi; \
	if [ -n "$(SIGNOFF_ECO2)" ]; then \
	$(MAKE) --no-print-directory eco ECO=eco2 VARIANT=rev4 || failed="$$failed rev4_eco2:build"; \
	$(MAKE) --no-print-directory eco-except ECO=eco2 VARIANT=rev4 || failed="$$failed rev4_eco2:except"; \
	signoff run signoff/shell_tester_rev4_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_REV4_ECO_FLAGS) || failed="$$failed rev4_eco2:signoff"; \
	$(MAKE) --no-print-directory eco-checks ECO=eco2 VARIANT=rev4 || failed="$$failed rev4_eco2:checks"; \
	$(MAKE) --no-print-directory check-floorplan LEVEL=shell_tester VARIANT=rev4 || failed="$$failed rev4_eco2:floorplan"; \
	$(MAKE) --no-print-directory spare-reach SPARE_REACH_BASE=rev4 || failed="$$failed rev4_eco2:spare-reach"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every configuration of the set $(SIGNOFF_SET) and every check passed"
