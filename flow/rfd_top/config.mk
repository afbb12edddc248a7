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
export ADDITIONAL_LIBS = $(RFD_LANE_VIEWS)/rfd_lane_slow.lib $(RAM_LIBS)

# Corners
# The lanes enter by their own view of each corner. The SRAM views are loaded
# only so that the constraints can derate them.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RFD_LANE_VIEWS)/rfd_lane_slow.lib $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RFD_LANE_VIEWS)/rfd_lane_fast.lib $(RAM_LIBS)
export LAYER_PARASITICS_FILE = $(RFD_FLOW)/rfd_top/setup.tcl

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(RFD_FLOW)/lib/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan
# A 5 um west strip, 388 um lanes and a 50 um east strip across, and a 30 um
# south strip, eight 86.4 um lanes 4 um apart and 6 um at the north edge up
# the column: 443 x 756 um, 1 : 1.71.
export DIE_AREA = 0 0 443.04 756
export CORE_AREA = 1.08 1.08 441.936 754.65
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
export POST_GLOBAL_PLACE_TCL = $(RFD_FLOW)/lib/stitch.tcl
