# Top-level testbench

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := rfd_top_tb
BENCH_RTL ?= $(sort $(wildcard rtl/*.v))
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_TB := tb/rfd_top_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_TESTS := workload mbist stuck stuck_all edge malformed drainmap mbist_race reset registers backpressure stall
BENCH_STUCK := +stuck_path=g_lane[3].u_lane.u_banks.g_bank[2].u_sram_hi.u_macro +stuck_bit=17 +stuck_value=1
BENCH_STUCK_ALL := +stuck_path=u_macro +stuck_bit=17 +stuck_value=1

.PHONY: bench bench-build bench-run

# Build the bench
# The testbench's own class comes to about 29 MB of C++, which took over 45
# minutes to compile at Verilator's default -Os and under 2 at -O0.
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -MAKEFLAGS OPT_FAST=-O0 --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS)

bench-build: $(BENCH_BIN)

# Run one test, as the sign-off command does, with the period last.
# The simulator's own closing report starts with a dash and is not read.
bench-run: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "bench-run: set TEST=name"; exit 1; }
	@echo "bench: $(TEST)"
	@start=$$(date +%s.%N); \
	args="+test=$(TEST)"; \
	if [ "$(TEST)" = stuck ]; then args="$$args $(BENCH_STUCK)"; fi; \
	if [ "$(TEST)" = stuck_all ]; then args="$$args $(BENCH_STUCK_ALL)"; fi; \
	$(BENCH_BIN) $$args +period_ns=1 2>&1 | tee $(BENCH_DIR)/$(TEST).log; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -n 1); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$(TEST).log; then \
	  echo "bench: $(TEST) passed in $$seconds s"; \
	else \
	  echo "bench: $(TEST) failed in $$seconds s"; exit 1; \
	fi

# Run every test and count the results
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  if $(MAKE) --no-print-directory bench-run TEST=$$test > $(BENCH_DIR)/$$test.out 2>&1; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep "^bench: $$test \(passed\|failed\) in" $(BENCH_DIR)/$$test.out || tail -n 1 $(BENCH_DIR)/$$test.out; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
