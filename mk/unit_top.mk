# Top unit bench: crossbar, register file, core control and MBIST controller

TOP_UNIT_BUILD := $(BUILD)/unit/top
TOP_UNIT_RTL := rtl/rfd_xbar.v rtl/rfd_regs.v rtl/rfd_control.v rtl/rfd_mbist.v
TOP_UNIT_SOURCES = $(wildcard rtl/*.v) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
	tb/models/icg_model.v tb/unit/rfd_top_unit_tb.sv
TOP_UNIT_FLAGS := --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--top-module rfd_top_unit_tb

.PHONY: unit-top lint-top

# Lint the top's own units at the largest and smallest lane count
lint-top:
	for lanes in 8 6; do \
		for file in $(TOP_UNIT_RTL); do \
			echo "lint $$file LANES=$$lanes"; \
			verilator --lint-only -Wall -GLANES=$$lanes $$file || exit 1; \
		done; \
	done

# Build at 8 and 6 lanes
$(TOP_UNIT_BUILD)/lanes8/top_sim: $(TOP_UNIT_SOURCES)
	mkdir -p $(TOP_UNIT_BUILD)/lanes8
	verilator $(TOP_UNIT_FLAGS) -GLANES=8 --Mdir $(TOP_UNIT_BUILD)/lanes8 -o top_sim $(TOP_UNIT_SOURCES)

$(TOP_UNIT_BUILD)/lanes6/top_sim: $(TOP_UNIT_SOURCES)
	mkdir -p $(TOP_UNIT_BUILD)/lanes6
	verilator $(TOP_UNIT_FLAGS) -GLANES=6 --Mdir $(TOP_UNIT_BUILD)/lanes6 -o top_sim $(TOP_UNIT_SOURCES)

# Run the bench, then MBIST with one stuck bit in a bank half and in a history macro
unit-top: lint-top $(TOP_UNIT_BUILD)/lanes8/top_sim $(TOP_UNIT_BUILD)/lanes6/top_sim
	$(TOP_UNIT_BUILD)/lanes8/top_sim | tee $(TOP_UNIT_BUILD)/lanes8.log
	grep -q "^PASS" $(TOP_UNIT_BUILD)/lanes8.log
	$(TOP_UNIT_BUILD)/lanes8/top_sim '+stuck_path=g_lane[3].u_lane.u_banks.g_bank[2].u_sram_hi.u_macro' \
		+stuck_bit=5 +stuck_value=1 +expect_fail=100000000 | tee $(TOP_UNIT_BUILD)/stuck_bank.log
	grep -q "^PASS" $(TOP_UNIT_BUILD)/stuck_bank.log
	$(TOP_UNIT_BUILD)/lanes8/top_sim '+stuck_path=g_lane[7].u_lane.u_delta.u_history.u_macro' \
		+stuck_bit=31 +stuck_value=0 +expect_fail=800000000000000000 | tee $(TOP_UNIT_BUILD)/stuck_history.log
	grep -q "^PASS" $(TOP_UNIT_BUILD)/stuck_history.log
	$(TOP_UNIT_BUILD)/lanes6/top_sim | tee $(TOP_UNIT_BUILD)/lanes6.log
	grep -q "^PASS" $(TOP_UNIT_BUILD)/lanes6.log
