# Sign-off of every level

SIGNOFF_JOBS ?= 8
# Extra options of the sign-off run, such as --release --record for a release
SIGNOFF_FLAGS ?=

.PHONY: signoff

# Build and judge the tile, then the top that places it. Every step runs, and
# the target fails at the end if any of them failed.
signoff:
	@failed=""; \
	for level in shell_tile shell_tester; do \
		$(MAKE) --no-print-directory gds LEVEL=$$level || failed="$$failed $$level:gds"; \
		$(MAKE) --no-print-directory views LEVEL=$$level || failed="$$failed $$level:views"; \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed $$level:signoff"; \
		$(MAKE) --no-print-directory -k checks LEVEL=$$level || failed="$$failed $$level:checks"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
