# Reset check and RTL coverage

RESET_DIR := $(BUILD)/reset
RESET_TB := tb/rfd_reset_tb.sv
RESET_BIN := $(RESET_DIR)/rfd_reset_tb.vvp
RESET_ORDERS := both core_then_ctl ctl_then_core core_alone ctl_alone

.PHONY: reset-check reset-check-bad coverage coverage-build

# Build the reset bench, four-state
$(RESET_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(RESET_TB)
	@mkdir -p $(RESET_DIR)
	iverilog -g2012 -o $@ -s rfd_reset_tb $(RESET_TB) $(BENCH_RTL) $(BENCH_MODELS)

# Run every reset order
reset-check: $(RESET_BIN)
	@failed=""; \
	for order in $(RESET_ORDERS); do \
	  echo "reset-check: $$order"; \
	  start=$$(date +%s.%N); \
	  vvp -n $(RESET_BIN) +order=$$order > $(RESET_DIR)/$$order.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  grep -E "^(unknown|known|data) " $(RESET_DIR)/$$order.log; \
	  if [ $$status -eq 0 ] && grep -q "^RESET PASS" $(RESET_DIR)/$$order.log; then \
	    echo "reset-check: $$order passed in $$(echo "$$end - $$start" | bc) s"; \
	  else \
	    echo "reset-check: $$order failed in $$(echo "$$end - $$start" | bc) s"; failed="$$failed $$order"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-check: failed in:$$failed"; exit 1; fi

# Never reset the control side, and expect a named output
reset-check-bad: $(RESET_BIN)
	@echo "reset-check-bad: both, as reference"
	@vvp -n $(RESET_BIN) +order=both > $(RESET_DIR)/reference.log 2>&1 || \
	  { grep "^unknown" $(RESET_DIR)/reference.log; echo "reset-check-bad: the reference run fails already"; exit 1; }
	@echo "reset-check-bad: core_only, the control side never reset"
	@if vvp -n $(RESET_BIN) +order=core_only > $(RESET_DIR)/bad.log 2>&1; then \
	  cat $(RESET_DIR)/bad.log; echo "reset-check-bad: the missing control reset was not caught"; exit 1; \
	fi
	@grep "^unknown" $(RESET_DIR)/bad.log || { cat $(RESET_DIR)/bad.log; echo "reset-check-bad: no output named"; exit 1; }
	@echo "reset-check-bad: the check failed as expected"

COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_BIN := $(COVERAGE_DIR)/obj/V$(BENCH_TOP)
COVERAGE_TESTS ?= $(BENCH_TESTS)
COVERAGE_MIN ?= 90

# Build the bench with line and branch points
$(COVERAGE_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(COVERAGE_DIR)
	verilator --binary --timing --coverage-line -j 2 --threads 1 -Wno-fatal -MAKEFLAGS OPT_FAST=-O0 --top-module $(BENCH_TOP) \
	  -Mdir $(COVERAGE_DIR)/obj $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS)

coverage-build: $(COVERAGE_BIN)

# Run the bench tests, merge their points and sum them over rtl/
coverage: $(COVERAGE_BIN)
	@rm -f $(COVERAGE_DIR)/*.dat
	@failed=""; \
	for test in $(COVERAGE_TESTS); do \
	  args="+test=$$test"; \
	  if [ "$$test" = stuck ]; then args="$$args $(BENCH_STUCK)"; fi; \
	  if [ "$$test" = stuck_all ]; then args="$$args $(BENCH_STUCK_ALL)"; fi; \
	  start=$$(date +%s.%N); \
	  $(COVERAGE_BIN) $$args +period_ns=1 +verilator+coverage+file+$(COVERAGE_DIR)/$$test.dat \
	    > $(COVERAGE_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(COVERAGE_DIR)/$$test.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(COVERAGE_DIR)/$$test.log; then \
	    result=passed; \
	  else \
	    result=failed; failed="$$failed $$test"; \
	  fi; \
	  echo "coverage: $$test $$result in $$(echo "$$end - $$start" | bc) s"; \
	done; \
	verilator_coverage -write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/*.dat || exit 1; \
	rm -rf $(COVERAGE_DIR)/annotate; \
	verilator_coverage --annotate $(COVERAGE_DIR)/annotate $(COVERAGE_DIR)/merged.dat > /dev/null || exit 1; \
	status=0; \
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_DIR)/merged.dat $(COVERAGE_MIN) \
	  $(COVERAGE_DIR)/summary.txt $(BENCH_RTL) || status=1; \
	if [ -n "$$failed" ]; then \
	  echo "coverage: bench failed in:$$failed" | tee -a $(COVERAGE_DIR)/summary.txt; status=1; \
	fi; \
	exit $$status
