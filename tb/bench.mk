# TESTBENCH
# Runs every test of the top-level testbench on the RTL, as the sign-off bench check does.
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := propus_sed_tb
BENCH_FILES := tb/ahb_lite_checker.sv tb/clock_pulse_checker.sv tb/record_port_checker.sv \
	tb/stream_port_checker.sv tb/propus_sed_tb.sv
BENCH_TESTS := workload clean errors review headers headers_extended backpressure rate ahb resets reset_sweep
BENCH_FLAGS := --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
	-j 3 --top-module $(BENCH_TOP)
BENCH_PERIOD_NS := 1.2345
BENCH_SEED ?= 1
TEST ?=

.PHONY: bench bench-one bench-build bench-hang-seeds bench-egk-prefix-end bench-idle

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

$(BENCH_DIR)/$(BENCH_TOP): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) \
		> $(BENCH_DIR)/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }
	@touch $@

# A run passes when its last line, apart from the simulator's own closing lines, is BENCH PASS
# and nothing failed on the way.
bench: $(BENCH_DIR)/$(BENCH_TOP)
	@passed=0; failed=0; \
	for test in $(or $(TEST),$(BENCH_TESTS)); do \
		log=$(BENCH_DIR)/$$test.log; \
		start=$$(date +%s%N); \
		$(BENCH_DIR)/$(BENCH_TOP) +test=$$test +seed=$(BENCH_SEED) +verilator+seed+$(BENCH_SEED) \
			+verilator+rand+reset+2 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		figure=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
			&& ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
			passed=$$((passed + 1)); \
			printf 'PASS  test=%-13s %6d ms  %s\n' $$test $$milliseconds "$$figure"; \
		else \
			failed=$$((failed + 1)); \
			printf 'FAIL  test=%-13s %6d ms  %s (%s)\n' $$test $$milliseconds "$$last" $$log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# HANG SEEDS
# Seeds at which test=clean or test=headers hung on the RTL of b26a31b: a new slice launched
# on the engine after one whose job ended with "needs line" was held as the row below.
BENCH_HANG_SEEDS := clean:181 clean:214 clean:323 clean:365 clean:396 headers:289 headers:306 headers:356

bench-hang-seeds: $(BENCH_DIR)/$(BENCH_TOP)
	@for pair in $(BENCH_HANG_SEEDS); do \
		echo "seed $${pair##*:}"; \
		$(MAKE) --no-print-directory bench TEST=$${pair%%:*} BENCH_SEED=$${pair##*:} || exit 1; \
	done

# EXP-GOLOMB PREFIX AT THE DATA END
bench-egk-prefix-end: $(BENCH_DIR)/$(BENCH_TOP)
	@$(MAKE) --no-print-directory bench TEST=egk_prefix_end

# IDLE RUNS
# Map reads and clears at idle and during a long map update, and a stream offered after
# CTRL.enable has fallen.
BENCH_IDLE_TESTS := map_idle map_clear scanner_disable

bench-idle: $(BENCH_DIR)/$(BENCH_TOP)
	@$(MAKE) --no-print-directory bench TEST="$(BENCH_IDLE_TESTS)"

bench-one:
	@test -n "$(TEST)" || { echo "bench-one needs TEST=name"; exit 1; }
	@$(MAKE) --no-print-directory bench TEST=$(TEST)
