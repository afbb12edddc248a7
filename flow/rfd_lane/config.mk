# Lane flow settings

# Design
export DESIGN_NAME = rfd_lane
export DESIGN_NICKNAME = rfd_lane
export PLATFORM = asap7
export VERILOG_FILES = $(RFD_LANE_RTL)
export SDC_FILE = $(RFD_ROOT)/constraints/rfd_lane.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corners
# Synthesis maps at the slow corner. Placement and repair see both corners,
# each with the SRAMs' only (typical) view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(RFD_FLOW)/rfd_lane/setup.tcl

# Synthesis
# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(RFD_FLOW)/lib/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan
# The outline is the one frozen with the RTL (Specification, RTL freeze): the
# routed lane of the frozen RTL held 10,705 um2 of cells and 5,969 um2 of
# macros, so 53% needs 31,460 um2 of core. Kept at the top's 1 : 1.80 with the
# same strips and channels, the lane is 316.71 x 102.33 um, and its core sits
# 1.08 um inside the die on each side: 5,825 sites by 371 rows,
# 314.55 x 100.17 um. Under the 42 um macro row and its 2 um keep-out the
# logic band is 56.2 um tall.
export DIE_AREA = 0 0 316.71 102.33
export CORE_AREA = 1.08 1.08 315.63 101.25
export FOOTPRINT_TCL = $(RFD_FLOW)/rfd_lane/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RFD_FLOW)/rfd_lane/pdn.tcl
export POST_PDN_TCL = $(RFD_FLOW)/lib/split_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export PRE_GLOBAL_PLACE_TCL = $(RFD_FLOW)/lib/place.tcl
export POST_GLOBAL_PLACE_TCL = $(RFD_FLOW)/lib/stitch.tcl
export TNS_END_PERCENT = 100

# Clock tree
# Timing repair runs in POST_CTS_TCL, after the constraints are read again
# against the built tree, so the stock repair is skipped.
export PRE_CTS_TCL = $(RFD_FLOW)/rfd_lane/clock.tcl
export POST_CTS_TCL = $(RFD_FLOW)/lib/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RFD_SDC = $(SDC_FILE)
# The gated branches are balanced by level, so that each clock gate counts as
# one level of the tree beside the free branches.
# A leaf of ten registers spread over 40 um in a bank queue reached 77.2 ps of
# clock slew at TT against 60 (runs 13), so the leaf clusters are held to 12
# registers within 20 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export HOLD_SLACK_MARGIN = 10
# Timing repair keeps 10 ps of setup slack, as in the top: the routed ECO
# (ECO=vt) only swaps threshold voltages, and on the lane of runs 30 setup
# fell from -29.4 ps at global route to -44.1 ps routed before it.
export SETUP_SLACK_MARGIN = 10
# The ingest registers' clock gates move up the tree after the tree is built
# (flow/lib/ingest_skew.tcl), which opens the ingest window by about 40 ps
# (runs 16). The lane routed in runs 16 was built with 0.
export RFD_INGEST_SKEW ?= 1

# Routing and finishing
# Sign-off read up to 0.398 ns of slew against 0.32 on wires that the repair
# had judged on global-route estimates (runs 13), so repair leaves a quarter of
# the limit free and a fifth of the capacitance limit. On the lane of runs 17
# a 100-load net, estimated at 243.7 ps at global route, read 0.314 ns at SS
# and 0.348 ns at FF once routed (1.29 times the estimate at SS), so repair
# now leaves 35% of the slew limit free.
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(RFD_FLOW)/lib/grt_layers.tcl
# The lane built again from synthesis on the flow of 1caa6cc (runs 29) kept
# 270 overflows, 248 of them on M6, in gcells near the lane's centre where
# the data buses to the banks cross, after the stock 30 congestion
# iterations; with 100 its congested gcells stayed at 16 from the 15th on.
# M6 carries 27% of its capacity on average and M5 19%, so the global router
# keeps 10% of those two layers back from the detailed router, not 20%. M4
# keeps 20%, and M2 and M3 keep their larger shares (flow/lib/grt_layers.tcl).
export RFD_GRT_UPPER_ADJUST = 0.10
# Clock nets on the layers that the tree stage estimates (flow/lib/grt_layers.tcl)
export RFD_CLOCK_LAYERS = M5-M6
# The stock iteration limit, with a violation report after every pass
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
export POST_GLOBAL_ROUTE_TCL = $(RFD_FLOW)/rfd_lane/post_grt.tcl
# The global-route stage's hold patch keeps 35 ps of hold, not 8, on paths
# from every input port but the clock (flow/lib/hold_patch.tcl): routed, the
# worst ingest path lost 25.4 ps or more against its global-route figure
# (runs 28), and a scan-input path kept to 10 ps missed by 0.8 ps after the
# routed ECO (runs 30).
export RFD_INPUT_HOLD_MARGIN = 35
export PRE_FILLCELL_TCL = $(RFD_FLOW)/lib/eco.tcl
