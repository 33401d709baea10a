# Testbench at other lane counts

BENCH_LANES ?= 4 2
BENCH_JOBS ?= 4
BENCH_OUT ?= build/bench
BENCH_TIMEOUT ?= 300

# Runs that fail through a fault of the RTL, as L:TEST:REASON with the reason's words joined by
# underscores. Each still runs and is printed as a known miss; one that passes fails the target.
BENCH_KNOWN_MISSES ?=

.PHONY: bench-lanes

bench-lanes:
	$(PIN) python3 scripts/bench_lanes.py --lanes $(BENCH_LANES) --design design.json --models $(CHECK_MODELS) \
		--platform $(CHECK_PLATFORM) --jobs $(BENCH_JOBS) --timeout $(BENCH_TIMEOUT) $(addprefix --miss ,$(BENCH_KNOWN_MISSES)) --out $(BENCH_OUT)
