# cadc_tile settings for OpenROAD-flow-scripts, by stage

export CADC_HOME
export DESIGN_NAME = cadc_tile
export PLATFORM = ihp-sg13g2

TILE_FLOW = $(CADC_HOME)/flow/cadc_tile
COMMON_FLOW = $(CADC_HOME)/flow/common

# Corners
# Every stage loads slow and fast, so repair sees setup and hold together.
export CORNERS = slow fast

# Synthesis
export VERILOG_FILES = $(addprefix $(CADC_HOME)/rtl/, \
  cadc_size_pkg.sv cadc_tile.sv cadc_lane.sv cadc_lane_input.sv cadc_coef_queue.sv \
  cadc_reset_sync.sv cadc_clock_gate.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CADC_HOME)/constraints/cadc_tile.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7142
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# The lane count comes from the size package. The four-lane form is the
# variant l4, with a size package of its own.
ifeq ($(FLOW_VARIANT),l4)
export VERILOG_FILES := $(subst /rtl/cadc_size_pkg.sv,/rtl/l4/cadc_size_pkg.sv,$(VERILOG_FILES))
endif

# Floorplan
# ABC's buffers are dropped before the core is sized and placement starts.
export REMOVE_ABC_BUFFERS = 1
export CADC_CORE_WIDTH = 898.56
ifeq ($(FLOW_VARIANT),l4)
export CADC_CORE_WIDTH = 988.80
endif
export CADC_UTILIZATION = 62
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/check_grid.tcl

# Placement
export PLACE_DENSITY = 0.68
# The default port buffer, buf_1, left col_valid with a 0.8 ns slew into
# all four lanes, the worst path of the first placement.
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# IHP's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock.tcl
export CADC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03
# The first routed tile missed setup by 9 ps behind col_valid at sign-off.
export SETUP_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
