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
# The first synthesis at six lanes gave 9,894 um2 of cells and 11,919 flops,
# 10,769 um2 once the flops are scan flops. With the architecture's growth of
# a quarter through the tree, repair and routing (13,461 um2) and 5,969 um2 of
# macros, 53% needs 36,660 um2 of core. The lane's width w and height h are
# chosen so that the top at six lanes, 5 + w + 50 wide and 6 h + 5 x 4 + 30 + 6
# tall, is 1 : 1.80, which gives h = 0.3 w + 7.17. 342.468 x 109.89 um is
# 6,342 sites by 407 rows, and the core sits 1.08 um inside the die on each
# side (340.308 x 107.73 um, 36,661 um2). Under the 42 um macro row and its
# 2 um keep-out the logic band is 63.7 um tall.
export DIE_AREA = 0 0 342.468 109.89
export CORE_AREA = 1.08 1.08 341.388 108.81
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
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export HOLD_SLACK_MARGIN = 10

# Routing and finishing
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_ROUTE_TCL = $(RFD_FLOW)/lib/vt_swap.tcl
export PRE_FILLCELL_TCL = $(RFD_FLOW)/lib/eco.tcl
