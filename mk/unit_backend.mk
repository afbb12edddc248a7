# Scatter and banks unit bench

BACKEND_DIR := $(BUILD)/unit/backend
BACKEND_RTL := rtl/rfd_scatter.v rtl/rfd_packer.v rtl/rfd_banks.v rtl/rfd_bank_queue.v \
               rtl/rfd_stream_pointers.v rtl/rfd_sram_256x64.v rtl/rfd_collar.v rtl/rfd_clock_gate.v
BACKEND_MODELS := $(wildcard tb/models/*.v)
BACKEND_TB := tb/unit/rfd_backend_tb.sv
BACKEND_SEEDS ?= 1 2 3
BACKEND_STUCK_PATH := g_bank[1].u_sram_hi.u_macro

.PHONY: unit-backend unit-backend-lint

$(BACKEND_DIR)/obj/Vrfd_backend_tb: $(BACKEND_RTL) $(BACKEND_MODELS) $(BACKEND_TB)
	mkdir -p $(BACKEND_DIR)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rfd_backend_tb -Mdir $(BACKEND_DIR)/obj \
	  $(BACKEND_TB) $(BACKEND_RTL) $(BACKEND_MODELS)

# Lint the unit RTL; the macro and clock gate models are left out of the warnings
unit-backend-lint:
	mkdir -p $(BACKEND_DIR)
	printf '`verilator_config\nlint_off -file "*tb/models/*"\nlint_off -rule UNUSEDSIGNAL -file "*rtl/rfd_banks.v" -match "*test_en*"\n' > $(BACKEND_DIR)/models.vlt
	verilator --lint-only -Wall --top-module rfd_scatter $(BACKEND_DIR)/models.vlt \
	  rtl/rfd_scatter.v rtl/rfd_packer.v rtl/rfd_clock_gate.v tb/models/icg_model.v
	verilator --lint-only -Wall --top-module rfd_banks $(BACKEND_DIR)/models.vlt \
	  rtl/rfd_banks.v rtl/rfd_bank_queue.v rtl/rfd_stream_pointers.v rtl/rfd_sram_256x64.v \
	  rtl/rfd_collar.v tb/models/fakeram_256x64.v

# Run every seed, then one run with a stuck read bit that MBIST must find
unit-backend: unit-backend-lint $(BACKEND_DIR)/obj/Vrfd_backend_tb
	set -e; for seed in $(BACKEND_SEEDS); do \
	  echo "unit-backend: seed $$seed"; \
	  $(BACKEND_DIR)/obj/Vrfd_backend_tb +seed=$$seed > $(BACKEND_DIR)/seed$$seed.log 2>&1 || true; \
	  tail -n 12 $(BACKEND_DIR)/seed$$seed.log; \
	  grep -q '^PASS rfd_backend_tb' $(BACKEND_DIR)/seed$$seed.log; \
	done
	echo "unit-backend: stuck bit in $(BACKEND_STUCK_PATH)"
	$(BACKEND_DIR)/obj/Vrfd_backend_tb +seed=7 '+stuck_path=$(BACKEND_STUCK_PATH)' +stuck_bit=5 +stuck_value=1 \
	  +expect_fail=3 +mbist_only > $(BACKEND_DIR)/stuck.log 2>&1 || true
	tail -n 12 $(BACKEND_DIR)/stuck.log
	grep -q '^PASS rfd_backend_tb' $(BACKEND_DIR)/stuck.log
