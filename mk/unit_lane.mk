# Lane unit benches

VERILATOR ?= verilator
UNIT_BUILD := $(BUILD)/unit
UNIT_FLAGS := --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN
UNIT_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v tb/models/icg_model.v
FRONT_RTL := rtl/rfd_ingest.v rtl/rfd_splitter.v rtl/rfd_header_queue.v rtl/rfd_header.v \
	rtl/rfd_delta_varint.v rtl/rfd_delta.v rtl/rfd_sram_256x32.v rtl/rfd_collar.v

.PHONY: unit-front unit-lane unit-lane-queue unit-lane-flush

unit-front:
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module rfd_front_tb --Mdir $(UNIT_BUILD)/front -o front_sim \
		$(FRONT_RTL) $(UNIT_MODELS) tb/unit/rfd_front_tb.sv
	$(UNIT_BUILD)/front/front_sim | tee $(UNIT_BUILD)/front/front.log
	@grep -q "front: PASS" $(UNIT_BUILD)/front/front.log

# The lane's units are found by module name in rtl/, and the bench reads tests/cases
LANE_SOURCES := -y rtl rtl/rfd_lane.v $(UNIT_MODELS) tb/unit/rfd_lane_tb.sv

unit-lane:
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module rfd_lane_tb --Mdir $(UNIT_BUILD)/lane -o lane_sim $(LANE_SOURCES)
	$(UNIT_BUILD)/lane/lane_sim | tee $(UNIT_BUILD)/lane/lane.log
	@grep -q "lane: PASS" $(UNIT_BUILD)/lane/lane.log

# Run the queue case alone, which checks the descriptor queue's bound
unit-lane-queue:
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module rfd_lane_tb --Mdir $(UNIT_BUILD)/lane -o lane_sim $(LANE_SOURCES)
	$(UNIT_BUILD)/lane/lane_sim +case=queue | tee $(UNIT_BUILD)/lane/queue.log
	@grep -q "lane: PASS" $(UNIT_BUILD)/lane/queue.log

# Batch ends right behind a flush of the walker's store (design review R31)
# The phase also runs at the end of unit-lane.
unit-lane-flush:
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module rfd_lane_tb --Mdir $(UNIT_BUILD)/lane -o lane_sim $(LANE_SOURCES)
	$(UNIT_BUILD)/lane/lane_sim +case=flush | tee $(UNIT_BUILD)/lane/flush.log
	@grep -q "lane: PASS" $(UNIT_BUILD)/lane/flush.log
