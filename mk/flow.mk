# Physical flow through placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(abspath $(BUILD))/flow
# The layout depends on the thread count (runs 30): the default is the count
# of the project's runs.
FLOW_THREADS ?= 12
FLOW_VARIANT ?= base
# The timing ECO on the routed database (flow/lib/eco.tcl): vt swaps threshold
# voltages only and keeps every wire, wire also splits wire-bound nets and
# moves far clock drivers and routes those nets again, 1 adds and resizes
# cells and routes them, 0 leaves the ECO out. Both levels are built with vt:
# for any new wire the router takes the whole block again and leaves
# spacing violations at untouched pins (runs 18).
ECO ?= vt
LANE_ECO := $(ECO)
TOP_ECO := $(ECO)

# Synthesis must not map to DFFHQx4, which has no scan twin. The platform sets
# DONT_USE_CELLS with '=', so only make's command line can add to it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_RTL ?= $(filter-out $(addprefix $(CURDIR)/rtl/,rfd_top.v rfd_xbar.v rfd_regs.v rfd_control.v rfd_mbist.v),$(wildcard $(CURDIR)/rtl/*.v))
TOP_RTL ?= $(wildcard $(CURDIR)/rtl/*.v)
LANES ?= 6

LANE_WORK := $(FLOW_BUILD)/rfd_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/rfd_lane/$(FLOW_VARIANT)
LANE_PLACED_ODB := $(LANE_RESULTS)/3_place.odb
LANE_GLOBAL_ODB := $(LANE_RESULTS)/3_3_place_gp.odb
LANE_NETLIST := $(LANE_RESULTS)/1_2_yosys.v
LANE_VIEWS := $(FLOW_BUILD)/views/rfd_lane/$(FLOW_VARIANT)
TOP_WORK := $(FLOW_BUILD)/rfd_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rfd_top/$(FLOW_VARIANT)
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v

ORFS_ARGS = -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	RFD_ROOT=$(CURDIR) RFD_FLOW=$(CURDIR)/flow RFD_DONT_USE='$(FLOW_DONT_USE)'
ORFS_LANE = $(MAKE) $(ORFS_ARGS) RFD_ECO=$(LANE_ECO) DESIGN_CONFIG=$(CURDIR)/flow/rfd_lane/config.mk \
	WORK_HOME=$(LANE_WORK) RFD_LANE_RTL='$(LANE_RTL)'
ORFS_TOP = $(MAKE) $(ORFS_ARGS) RFD_ECO=$(TOP_ECO) DESIGN_CONFIG=$(CURDIR)/flow/rfd_top/config.mk \
	WORK_HOME=$(TOP_WORK) RFD_TOP_RTL='$(TOP_RTL)' RFD_LANES=$(LANES) RFD_LANE_VIEWS=$(LANE_VIEWS) \
	RFD_LANE_GDS=$(LANE_RESULTS)/6_final.gds

.PHONY: grt-lane grt-top cts-lane route-lane final-lane cts-top route-top final-top synth-lane floorplan-lane place-lane repair-lane abstract-lane timing-lane timing-top \
	netlist-top bumps-top synth-top floorplan-top place-top repair-top check-floorplan check-floorplan-bad \
	grt-hook-lane gds-lane cells-lane cells-top clean-lane clean-top global-lane ci-lane-gpl ci-check-floorplan early-lane early-top pictures

# Drop a layer map that names another variant's technology LEF
# KLayout reads the LEF paths of klayout.lyt relative to the DEF, and a map
# copied from another variant's objects folder names that folder. Where it
# is gone, the GDS is streamed without its signal vias and wires, with
# warnings only (runs 20), so the map is written again for this variant.
fresh_lyt = lyt=$(1)/objects/asap7/$(2)/$(FLOW_VARIANT)/klayout.lyt; \
	if [ -f $$lyt ] && ! grep -q "objects/asap7/$(2)/$(FLOW_VARIANT)/klayout_tech.lef" $$lyt; then \
		echo "flow: $$lyt names another variant's LEF, written again"; rm -f $$lyt; fi

# Lane stages
synth-lane:
	$(ORFS_LANE) synth

floorplan-lane:
	$(ORFS_LANE) floorplan

place-lane:
	$(ORFS_LANE) place

# Repair setup after placement, kept apart from the placed database
repair-lane: place-lane
	$(ORFS_LANE) place_repair_timing

# Build the lane's clock tree, route it and write its GDS
cts-lane:
	$(ORFS_LANE) cts

# Stop at global route, where runs are judged before detailed routing
grt-lane:
	$(ORFS_LANE) $(LANE_RESULTS)/5_1_grt.odb

# Apply the global-route stage's hold patch to a database written before it
hold-patch-lane:
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/hold_patch_run.tcl RUN_LOG_NAME_STEM=5_1_hold_patch

# Apply the global-route hook to a database written before the hook changed
grt-hook-lane:
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/grt_hook_run.tcl RUN_LOG_NAME_STEM=5_1_grt_hook

# The timing ECO runs ahead of the filler cells, on parasitics extracted from
# the routed database in a session of its own.
route-lane:
	$(ORFS_LANE) $(LANE_RESULTS)/5_2_route.odb
	$(MAKE) $(LANE_RESULTS)/5_2_route.spef
	$(ORFS_LANE) route

$(LANE_RESULTS)/5_2_route.spef: $(LANE_RESULTS)/5_2_route.odb
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_3_extract

final-lane: route-lane
	@$(call fresh_lyt,$(LANE_WORK),rfd_lane)
	$(ORFS_LANE) finish

# Report the clock tree's insertion delay and spread, one corner a session
CLOCK_STAGE ?= 5_1_grt
CLOCK_REPORT = $(CURDIR)/flow/lib/clock_report.tcl
clock-report-lane:
	@for c in slow fast typical; do \
		$(ORFS_LANE) run RUN_SCRIPT=$(CLOCK_REPORT) CLOCK_CORNER=$$c CLOCK_ODB=$(LANE_RESULTS)/$(CLOCK_STAGE).odb \
			CLOCK_SDC=$(CURDIR)/constraints/rfd_lane.sdc CLOCK_SETUP=$(CURDIR)/flow/rfd_lane/setup.tcl \
			CLOCK_SPEF=$(CLOCK_SPEF) RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$c || exit 1; \
	done

clock-report-top:
	@for c in slow fast typical; do \
		$(ORFS_TOP) run RUN_SCRIPT=$(CLOCK_REPORT) CLOCK_CORNER=$$c CLOCK_ODB=$(TOP_RESULTS)/$(CLOCK_STAGE).odb \
			CLOCK_SDC=$(CURDIR)/constraints/rfd_top.sdc CLOCK_SETUP=$(CURDIR)/flow/rfd_top/setup.tcl \
			CLOCK_VIEWS=$(LANE_VIEWS)/rfd_lane_$$c.lib CLOCK_SPEF=$(CLOCK_SPEF) \
			RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$c || exit 1; \
	done

# Count cells by threshold voltage
CELLS_STAGE ?= 1_synth
cells-lane:
	CELLS_ODB=$(LANE_RESULTS)/$(CELLS_STAGE).odb openroad -no_init -exit -threads 1 flow/lib/cells.tcl

# Write the lane's views, one corner a session
# ABSTRACT_SOURCE names the lane's database that the views are taken from.
ABSTRACT_SOURCE ?= 3_place
abstract-lane:
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl VIEW_CORNER=slow \
		ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) RFD_VIEWS=$(LANE_VIEWS) RUN_LOG_NAME_STEM=abstract_slow
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl VIEW_CORNER=fast \
		ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) RFD_VIEWS=$(LANE_VIEWS) RUN_LOG_NAME_STEM=abstract_fast
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl VIEW_CORNER=typical \
		ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) RFD_VIEWS=$(LANE_VIEWS) RUN_LOG_NAME_STEM=abstract_typical

$(LANE_PLACED_ODB):
	$(ORFS_LANE) place

# The typical view is written last, and the LEF keeps its date when unchanged
$(LANE_VIEWS)/rfd_lane_typical.lib: $(LANE_RESULTS)/$(ABSTRACT_SOURCE).odb
	$(MAKE) abstract-lane

# Top stages
# Synthesis takes the lane as a black box from its RTL, so the top's netlist
# needs no lane views. The stages from the netlist's database on read them.
netlist-top:
	$(ORFS_TOP) $(TOP_NETLIST)

synth-top floorplan-top place-top repair-top timing-top cts-top grt-top route-top final-top: $(LANE_VIEWS)/rfd_lane_typical.lib

synth-top:
	$(ORFS_TOP) synth

floorplan-top:
	$(ORFS_TOP) floorplan

place-top:
	$(ORFS_TOP) place

repair-top: place-top
	$(ORFS_TOP) place_repair_timing

cts-top:
	$(ORFS_TOP) cts

grt-top:
	$(ORFS_TOP) $(TOP_RESULTS)/5_1_grt.odb

route-top:
	$(ORFS_TOP) $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) $(TOP_RESULTS)/5_2_route.spef
	$(ORFS_TOP) route

$(TOP_RESULTS)/5_2_route.spef: $(TOP_RESULTS)/5_2_route.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_3_extract

final-top: route-top
	@$(call fresh_lyt,$(TOP_WORK),rfd_top)
	$(ORFS_TOP) finish

# Write the bump feed points of sign-off's drop analysis from the top's grid
bumps-top:
	$(ORFS_TOP) $(TOP_RESULTS)/2_floorplan.odb
	BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=$(CURDIR)/signoff/rfd_top_bumps.toml \
		openroad -no_init -exit -threads 1 flow/lib/bumps.tcl

# Stream the top's GDS again from its routed database, with the lane's GDS
gds-top:
	$(ORFS_TOP) do-gds

# Stream the lane's GDS again from its routed database
gds-lane:
	$(ORFS_LANE) do-gds

cells-top:
	CELLS_ODB=$(TOP_RESULTS)/$(CELLS_STAGE).odb openroad -no_init -exit -threads 1 flow/lib/cells.tcl

# Hold the placed lane and top and the flow's settings to the floorplan and scan targets
# CHECK_LANE_ODB and CHECK_TOP_ODB name the databases, and "none" checks the settings alone.
CHECK = openroad -no_init -exit -threads 1 flow/check_floorplan.tcl
CHECK_LANE_ODB ?= $(LANE_PLACED_ODB)
CHECK_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
check-floorplan:
	@status=0; \
	CHECK_LEVEL=lane CHECK_ODB=$(CHECK_LANE_ODB) CHECK_CONFIG=flow/rfd_lane/config.mk $(CHECK) || status=1; \
	CHECK_LEVEL=top CHECK_ODB=$(CHECK_TOP_ODB) CHECK_CONFIG=flow/rfd_top/config.mk $(CHECK) || status=1; \
	exit $$status

# Run the check on settings with the lane routed up to M7, which must fail on that item
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)/check
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/rfd_lane/config.mk >$(FLOW_BUILD)/check/rfd_lane_bad.mk
	@if CHECK_LEVEL=lane CHECK_ODB=$(CHECK_LANE_ODB) CHECK_CONFIG=$(FLOW_BUILD)/check/rfd_lane_bad.mk $(CHECK) \
		>$(FLOW_BUILD)/check/bad.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a lane routed up to M7"; exit 1; \
	elif grep "FAIL check_floorplan_lane_layers:" $(FLOW_BUILD)/check/bad.log; then \
		echo "check-floorplan-bad: the check failed on the routing layers, as it must"; \
	else \
		echo "check-floorplan-bad: the check failed, but not on the routing layers"; exit 1; \
	fi

# Build the lane through global placement for CI
# The threads are pinned, so that CI times compare from run to run. The scan
# chains are stitched at the end of global placement, so the floorplan check
# judges that database. CI places no top, so the top's settings alone are checked.
ci-lane-gpl:
	$(MAKE) --no-print-directory global-lane FLOW_THREADS=6

global-lane:
	$(ORFS_LANE) $(LANE_GLOBAL_ODB)

ci-check-floorplan:
	$(MAKE) check-floorplan CHECK_LANE_ODB=$(LANE_GLOBAL_ODB) CHECK_TOP_ODB=none

# Hold each level's constraints to its limits before routing
# CI places only the lane, so the top is judged on its netlist, with the lane
# as a black box.
EARLY_LANE_ODB ?= $(LANE_GLOBAL_ODB)
early-lane:
	$(SIGNOFF) run signoff/rfd_lane.toml --early $(EARLY_LANE_ODB)

early-top: netlist-top
	$(SIGNOFF) run signoff/rfd_top.toml --early $(TOP_NETLIST)

clean-lane:
	rm -rf $(LANE_WORK) $(LANE_VIEWS)

clean-top:
	rm -rf $(TOP_WORK)

# Report placed timing at the slow corner, sorted by unit
TIMING_STAGE ?= 3_place
timing-lane:
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/lib/timing.tcl TIMING_STAGE=$(TIMING_STAGE) RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)

timing-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/lib/timing.tcl TIMING_STAGE=$(TIMING_STAGE) RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)

# Draw the placed lane and top, coloured by unit
PICTURE_STAGE ?= 3_place
PICTURES := $(abspath $(BUILD))/pictures
pictures:
	mkdir -p $(PICTURES)
	PICTURE_ODB=$(LANE_RESULTS)/$(PICTURE_STAGE).odb PICTURE_TSV=$(PICTURES)/rfd_lane.tsv \
		openroad -no_init -exit flow/lib/dump_placement.tcl
	klayout -zz -r flow/lib/picture.py -rd tsv=$(PICTURES)/rfd_lane.tsv -rd png=$(PICTURES)/rfd_lane.png
	PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_TSV=$(PICTURES)/rfd_top.tsv \
		openroad -no_init -exit flow/lib/dump_placement.tcl
	klayout -zz -r flow/lib/picture.py -rd tsv=$(PICTURES)/rfd_top.tsv -rd png=$(PICTURES)/rfd_top.png

# The lane's port budgets from the routed top's arrivals at the lanes' pins,
# one session a mode (flow/lib/lane_arrivals.tcl, scripts/lane_budgets.py)
LANE_BUDGETS := $(FLOW_BUILD)/budgets
.PHONY: lane-budgets
lane-budgets:
	@mkdir -p $(LANE_BUDGETS)
	for mode in func mbist shift; do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/lib/lane_arrivals.tcl RUN_LOG_NAME_STEM=lane_arrivals_$$mode \
	    ARRIVALS_MODE=$$mode ARRIVALS_FILE=$(LANE_BUDGETS)/arrivals_$$mode.txt || exit 1; \
	done
	$(PYTHON) scripts/lane_budgets.py func=$(LANE_BUDGETS)/arrivals_func.txt \
	  mbist=$(LANE_BUDGETS)/arrivals_mbist.txt shift=$(LANE_BUDGETS)/arrivals_shift.txt | tee $(LANE_BUDGETS)/budgets.md

# Bind the routed top to the lane's current view (flow/lib/rebind_lane_view.tcl)
# The top's shapes are first checked against the view (flow/lib/lane_clearance.py).
CLEARANCE = CLEARANCE_ODB=$(TOP_RESULTS)/6_final.odb openroad -python -no_splash flow/lib/lane_clearance.py
.PHONY: lane-clearance lane-clearance-bad rebind-top
lane-clearance:
	CLEARANCE_LEF=$(LANE_VIEWS)/rfd_lane.lef $(CLEARANCE)

# Take the pins out of a copy of the view: the wire ends on them must then fail
lane-clearance-bad:
	@mkdir -p $(FLOW_BUILD)/check
	@awk '/^  PIN /{pin=1} pin && /RECT/{next} /^    END$$/{} /^  END /{pin=0} {print}' $(LANE_VIEWS)/rfd_lane.lef >$(FLOW_BUILD)/check/rfd_lane_nopins.lef
	@if CLEARANCE_LEF=$(FLOW_BUILD)/check/rfd_lane_nopins.lef $(CLEARANCE) >$(FLOW_BUILD)/check/clearance_bad.log 2>&1; then \
		echo "lane-clearance-bad: the check passed a view without pins"; exit 1; \
	elif grep "^clearance: FAIL .* lie inside a lane's view" $(FLOW_BUILD)/check/clearance_bad.log; then \
		echo "lane-clearance-bad: the check failed on the wire ends, as it must"; \
	else \
		tail -5 $(FLOW_BUILD)/check/clearance_bad.log; echo "lane-clearance-bad: the check failed, but not on the wire ends"; exit 1; \
	fi

rebind-top: lane-clearance
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/lib/rebind_lane_view.tcl RUN_LOG_NAME_STEM=6_rebind
