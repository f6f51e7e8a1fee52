# Long runs of the RTL bench. The sign-off bench keeps all its runs under 40 seconds together;
# a run that must take the time base past 2^23 words simulates 84 ms and takes about 4 minutes.

LONG_BENCH_DIR ?= build/long_bench
LONG_BENCH_RUNS ?= +test=frame_tail
LONG_BENCH_TIMEOUT ?= 900
export LONG_BENCH_TIMEOUT

.PHONY: long_bench long_bench_cases

long_bench:
	python3 scripts/long_bench/run.py --work $(LONG_BENCH_DIR)/runs --timeout $(LONG_BENCH_TIMEOUT) $(LONG_BENCH_RUNS)

# Each bad input in tests/cases/long_bench must fail the long runs with the line that the case expects
LONG_BENCH_CASES = $(patsubst tests/cases/long_bench/%.sh,long_bench_case_%,$(wildcard tests/cases/long_bench/*.sh))

long_bench_cases: $(LONG_BENCH_CASES)
	@test -n "$(LONG_BENCH_CASES)" || { echo "long_bench_cases: FAIL no cases in tests/cases/long_bench"; exit 1; }
	@echo "long_bench_cases: PASS, all $(words $(LONG_BENCH_CASES)) bad inputs failed their checks"

long_bench_case_%: tests/cases/long_bench/%.sh
	$(call run_case,long_bench_cases,$(LONG_BENCH_DIR)/cases,)
