# Top flow settings

# Design
export DESIGN_NAME = rfd_top
export DESIGN_NICKNAME = rfd_top
export PLATFORM = asap7
export VERILOG_FILES = $(RFD_TOP_RTL)
export VERILOG_TOP_PARAMS = LANES $(RFD_LANES)
export SDC_FILE = $(RFD_ROOT)/constraints/rfd_top.sdc
export RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(RFD_LANE_VIEWS)/rfd_lane.lef
export ADDITIONAL_GDS = $(RFD_LANE_GDS)
export ADDITIONAL_LIBS = $(RAM_LIBS)

# Corners
# The lanes enter by their own view of each corner. The SRAM views are loaded
# only so that the constraints can derate them.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RFD_LANE_VIEWS)/rfd_lane_slow.lib $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RFD_LANE_VIEWS)/rfd_lane_fast.lib $(RAM_LIBS)
# Read by the clock report and the top's views at the typical corner only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RFD_LANE_VIEWS)/rfd_lane_typical.lib $(RAM_LIBS)
export LAYER_PARASITICS_FILE = $(RFD_FLOW)/rfd_top/setup.tcl

# Synthesis
# The lane is a black box taken from its RTL ports, so the netlist is written
# before the lane has views. Only the later stages read them, by corner.
export SYNTH_BLACKBOXES = rfd_lane
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(RFD_FLOW)/lib/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan
# The outline frozen with the RTL (Specification, RTL freeze): a 5 um west
# strip, the 316.71 um lanes and a 50 um east strip across, and the 30 um
# south strip, six 102.33 um lanes 4 um apart and 6 um at the north edge up
# the column: 371.71 x 669.98 um, 1 : 1.80. The core keeps the lane's 1.08 um
# inset, rounded down to the site and row grid (6,843 sites by 2,473 rows).
export DIE_AREA = 0 0 371.71 669.98
export CORE_AREA = 1.08 1.08 370.602 668.79
export FOOTPRINT_TCL = $(RFD_FLOW)/rfd_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RFD_FLOW)/rfd_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export TNS_END_PERCENT = 100
export SCAN_BLOCK = rfd_lane $(RFD_LANES)
export PRE_GLOBAL_PLACE_TCL = $(RFD_FLOW)/lib/place.tcl
export POST_GLOBAL_PLACE_TCL = $(RFD_FLOW)/rfd_top/post_place.tcl

# Clock tree
# The lanes get a branch of their own, delayed against the top's registers
# after the tree is built, and timing repair follows in POST_CTS_TCL.
export PRE_CTS_TCL = $(RFD_FLOW)/rfd_top/clock.tcl
export POST_CTS_TCL = $(RFD_FLOW)/rfd_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RFD_SDC = $(SDC_FILE)
# Leaf clusters as in the lane: at most 12 registers within 20 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Routing took up to 24 ps of hold from the global route's figure on the
# drain request inputs into the crossbar (runs 18), so hold is repaired to
# 20 ps there.
export HOLD_SLACK_MARGIN = 20
# Setup fell 59 ps from the global route's figure to the routed database
# (runs 18: +7.9 to -51.1 ps before the ECO), mostly on long wires to and
# from the lanes; repair keeps 10 ps of setup slack.
export SETUP_SLACK_MARGIN = 10

# Routing and finishing
# Sign-off read up to 1.207 ns of slew against 0.32 on the long repaired wires
# of the east strip (runs 14): repair leaves a quarter of the slew limit and
# a fifth of the capacitance limit free, and global routing takes M2 and M3
# less, as in the lane.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(RFD_FLOW)/lib/grt_layers.tcl
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
export PRE_FINAL_REPORT_TCL = $(RFD_FLOW)/rfd_top/setup.tcl
# After global routing, long wires get repeaters and a wider slew margin
# (flow/rfd_top/post_grt.tcl), then the levels' shared steps follow.
export POST_GLOBAL_ROUTE_TCL = $(RFD_FLOW)/rfd_top/post_grt.tcl
export PRE_FILLCELL_TCL = $(RFD_FLOW)/lib/eco.tcl
