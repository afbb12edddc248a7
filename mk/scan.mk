# Scan shift simulation

SCAN_BUILD ?= $(BUILD)/scan
SCAN_MAX ?= 1000
SCAN_MARGIN ?= 64
SCAN_SEED ?= 1
SCAN_BREAK ?=
SCAN_OPENROAD := openroad -no_init -exit -threads 1
SCAN_STAGES := 6_final 5_route 4_cts
SCAN_LANE_ODB ?= $(firstword $(wildcard $(SCAN_STAGES:%=$(LANE_RESULTS)/%.odb)))
SCAN_TOP_ODB ?= $(firstword $(wildcard $(SCAN_STAGES:%=$(TOP_RESULTS)/%.odb)))
SCAN_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(wildcard $(SCAN_NLDM)/*SS*.lib*) $(SCAN_NLDM)/fakeram_256x64.lib $(SCAN_NLDM)/fakeram7_256x32.lib
SCAN_LANE := $(SCAN_BUILD)/lane
SCAN_TOP := $(SCAN_BUILD)/top

# The lane is simulated whole. At the top, every netlist is cut to the cones
# of the scan, clock and scan enable pins, because a whole lane simulates two
# to three times slower than its cone and the top holds six. SCAN_LANE_CONE=1
# cuts the lane too, and SCAN_TOP_CONE=0 keeps the top whole.
SCAN_LANE_CONE ?= 0
SCAN_TOP_CONE ?= 1
SCAN_LANE_NETLIST = rfd_lane$(if $(filter 1,$(SCAN_LANE_CONE)),_cone).v
SCAN_TOP_NETLIST = rfd_top$(if $(filter 1,$(SCAN_TOP_CONE)),_cone).v
SCAN_TOP_LANE_NETLIST = rfd_lane$(if $(filter 1,$(SCAN_TOP_CONE)),_cone).v

.PHONY: scan-shift-lane scan-shift-top scan-lane-trace scan-top-database

# Write the lane's netlists and trace its chains
scan-lane-trace:
	@test -n "$(SCAN_LANE_ODB)" || { echo "scan: FAIL no routed or clock tree database in $(LANE_RESULTS)"; exit 1; }
	@mkdir -p $(SCAN_LANE)
	@echo "scan: lane from $(SCAN_LANE_ODB)"
	NETLIST_ODB=$(SCAN_LANE_ODB) NETLIST_FILE=$(SCAN_LANE)/rfd_lane.v NETLIST_CONE_FILE=$(SCAN_LANE)/rfd_lane_cone.v \
		$(SCAN_OPENROAD) flow/lib/write_netlist.tcl
	SCAN_ODB=$(SCAN_LANE_ODB) SCAN_REPORT=$(SCAN_LANE)/chains.tsv SCAN_FLOPS=$(SCAN_LANE)/flops.tsv \
		$(SCAN_OPENROAD) flow/lib/scan_chains.tcl

# Shift through the lane's own chains
# SCAN_BREAK (chain:position, or chain:position:open) ties one flop's SI low
# or leaves it open, to show a broken chain.
scan-shift-lane: scan-lane-trace
	@echo "scan: cell models for $(SCAN_LANE_NETLIST)"
	@$(PYTHON) scripts/scan_models.py --netlist $(SCAN_LANE)/$(SCAN_LANE_NETLIST) --liberty $(SCAN_LIBERTY) \
		--blackbox '^fakeram' --output $(SCAN_LANE)/cells.v
	$(PYTHON) scripts/scan_dut.py --netlist $(SCAN_LANE)/$(SCAN_LANE_NETLIST) --module rfd_lane --output $(SCAN_LANE)/dut.sv \
		$(if $(SCAN_BREAK),--flops $(SCAN_LANE)/flops.tsv --break $(SCAN_BREAK) --patched $(SCAN_LANE)/broken.v)
	iverilog -g2012 -s rfd_scan_tb -P rfd_scan_tb.CHAINS=8 -o $(SCAN_LANE)/sim.vvp tb/rfd_scan_tb.sv $(SCAN_LANE)/dut.sv \
		$(SCAN_LANE)/$(if $(SCAN_BREAK),broken.v,$(SCAN_LANE_NETLIST)) $(SCAN_LANE)/cells.v
	@cycles=$$($(PYTHON) scripts/scan_report.py --chains $(SCAN_LANE)/chains.tsv --cycles $(SCAN_MARGIN)); \
	echo "vvp $(SCAN_LANE)/sim.vvp +cycles=$$cycles +seed=$(SCAN_SEED)"; \
	vvp -n $(SCAN_LANE)/sim.vvp +cycles=$$cycles +seed=$(SCAN_SEED) | tee $(SCAN_LANE)/sim.log
	@$(PYTHON) scripts/scan_report.py --chains $(SCAN_LANE)/chains.tsv --log $(SCAN_LANE)/sim.log \
		--max $(SCAN_MAX) >$(SCAN_LANE)/report.txt; status=$$?; cat $(SCAN_LANE)/report.txt; exit $$status

# Check for the top's database before the lane's steps
scan-top-database:
	@test -n "$(SCAN_TOP_ODB)" || { echo "scan: FAIL no routed or clock tree database in $(TOP_RESULTS)"; exit 1; }

# Shift through every chain of the top, with the lane's netlist in each lane
# SCAN_BREAK applies to the top's own netlist.
scan-shift-top: scan-top-database scan-lane-trace
	@mkdir -p $(SCAN_TOP)
	@echo "scan: top from $(SCAN_TOP_ODB)"
	NETLIST_ODB=$(SCAN_TOP_ODB) NETLIST_FILE=$(SCAN_TOP)/rfd_top.v NETLIST_CONE_FILE=$(SCAN_TOP)/rfd_top_cone.v \
		$(SCAN_OPENROAD) flow/lib/write_netlist.tcl
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_REPORT=$(SCAN_TOP)/chains.tsv SCAN_FLOPS=$(SCAN_TOP)/flops.tsv \
		$(SCAN_OPENROAD) flow/lib/scan_chains.tcl
	@echo "scan: cell models for $(SCAN_TOP_NETLIST) and $(SCAN_TOP_LANE_NETLIST)"
	@$(PYTHON) scripts/scan_models.py --netlist $(SCAN_TOP)/$(SCAN_TOP_NETLIST) $(SCAN_LANE)/$(SCAN_TOP_LANE_NETLIST) \
		--liberty $(SCAN_LIBERTY) --blackbox '^fakeram' --output $(SCAN_TOP)/cells.v
	$(PYTHON) scripts/scan_dut.py --netlist $(SCAN_TOP)/$(SCAN_TOP_NETLIST) --module rfd_top --output $(SCAN_TOP)/dut.sv \
		$(if $(SCAN_BREAK),--flops $(SCAN_TOP)/flops.tsv --break $(SCAN_BREAK) --patched $(SCAN_TOP)/broken.v)
	@chains=$$(grep -c '^[0-9]' $(SCAN_TOP)/chains.tsv); \
	echo "iverilog $(SCAN_TOP)/sim.vvp with $$chains chains"; \
	iverilog -g2012 -s rfd_scan_tb -P rfd_scan_tb.CHAINS=$$chains -o $(SCAN_TOP)/sim.vvp tb/rfd_scan_tb.sv $(SCAN_TOP)/dut.sv \
		$(SCAN_TOP)/$(if $(SCAN_BREAK),broken.v,$(SCAN_TOP_NETLIST)) $(SCAN_LANE)/$(SCAN_TOP_LANE_NETLIST) $(SCAN_TOP)/cells.v
	@cycles=$$($(PYTHON) scripts/scan_report.py --chains $(SCAN_TOP)/chains.tsv --block-chains $(SCAN_LANE)/chains.tsv \
		--cycles $(SCAN_MARGIN)); \
	echo "vvp $(SCAN_TOP)/sim.vvp +cycles=$$cycles +seed=$(SCAN_SEED)"; \
	vvp -n $(SCAN_TOP)/sim.vvp +cycles=$$cycles +seed=$(SCAN_SEED) | tee $(SCAN_TOP)/sim.log
	@$(PYTHON) scripts/scan_report.py --chains $(SCAN_TOP)/chains.tsv --block-chains $(SCAN_LANE)/chains.tsv \
		--log $(SCAN_TOP)/sim.log --max $(SCAN_MAX) >$(SCAN_TOP)/report.txt; status=$$?; cat $(SCAN_TOP)/report.txt; exit $$status
