# Walker unit bench

WALKER_BUILD := $(BUILD)/unit/walker
WALKER_RTL := rtl/rfd_walker.v rtl/rfd_walker_table.v
WALKER_BENCH := tb/unit/rfd_walker_tb.sv
WALKER_SEED ?= 1

.PHONY: unit-walker lint-walker

# Lint the walker
lint-walker:
	verilator --lint-only -Wall $(WALKER_RTL)

# Build the bench
$(WALKER_BUILD)/Vrfd_walker_tb: $(WALKER_RTL) $(WALKER_BENCH)
	mkdir -p $(WALKER_BUILD)
	verilator --binary --timing -j 2 --threads 1 --top-module rfd_walker_tb \
		-Mdir $(WALKER_BUILD)/obj -o ../Vrfd_walker_tb $(WALKER_BENCH) $(WALKER_RTL)

# Run the bench on its own batches and the reference vectors
unit-walker: lint-walker $(WALKER_BUILD)/Vrfd_walker_tb
	$(WALKER_BUILD)/Vrfd_walker_tb +seed=$(WALKER_SEED) +vectors=tests/cases > $(WALKER_BUILD)/run.log 2>&1; \
		status=$$?; cat $(WALKER_BUILD)/run.log; test $$status -eq 0
	grep -q "^PASS rfd_walker_tb" $(WALKER_BUILD)/run.log
