# Testbench at every lane count, with its own clock-gate checks

BENCH_LANES ?= 8 4 2
BENCH_DESIGN ?= design.json
BENCH_JOBS ?= 4
BENCH_OUT ?= build/bench
BENCH_TIMEOUT ?= 300

# The clock-gate checks read enables inside the design, which the sign-off command's bench may not, so they are built
# only here
BENCH_DEFINES ?= SHELL_GATE_CHECKS

# Runs that fail through a fault of the RTL, as L:TEST:REASON with the reason's words joined by
# underscores. Each still runs and is printed as a known miss; one that passes fails the target.
BENCH_KNOWN_MISSES ?=

.PHONY: bench-lanes

bench-lanes:
	$(PIN) python3 scripts/bench_lanes.py --lanes $(BENCH_LANES) --design $(BENCH_DESIGN) --models $(CHECK_MODELS) \
		--platform $(CHECK_PLATFORM) --jobs $(BENCH_JOBS) --timeout $(BENCH_TIMEOUT) $(addprefix --miss ,$(BENCH_KNOWN_MISSES)) \
		$(addprefix --define ,$(BENCH_DEFINES)) --out $(BENCH_OUT)
