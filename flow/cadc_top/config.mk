# cadc_top settings for OpenROAD-flow-scripts, by stage

export CADC_HOME
export DESIGN_NAME = cadc_top
export PLATFORM = ihp-sg13g2

TOP_FLOW = $(CADC_HOME)/flow/cadc_top
COMMON_FLOW = $(CADC_HOME)/flow/common

# Form: the release (base) or the four-lane form (l4), whose variants and
# tile views are its own
TOP_FORM = $(if $(filter l4 l4_%,$(FLOW_VARIANT)),l4,base)

# Macros
# The tile's views come from its own run. Until they exist the tile stays a black box
# and only synthesis can run.
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CADC_TILE_VIEWS ?= $(CADC_HOME)/build/cadc_tile/results/ihp-sg13g2/cadc_tile/$(TOP_FORM)
TILE_LEF = $(wildcard $(CADC_TILE_VIEWS)/cadc_tile.lef)
TILE_SLOW_LIB = $(wildcard $(CADC_TILE_VIEWS)/cadc_tile_slow.lib)
TILE_FAST_LIB = $(wildcard $(CADC_TILE_VIEWS)/cadc_tile_fast.lib)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_LEF)
TILE_GDS = $(wildcard $(CADC_TILE_VIEWS)/6_final.gds)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(TILE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_FAST_LIB)
# Synthesis reads the typical libraries, so the tile's typical view stays out of
# them. With it, Yosys takes the tile for a cell without parameters and stops.
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS = slow fast

# Synthesis
# The tile's RTL stays in the design so its ports are known, but it is never mapped here.
export VERILOG_FILES = $(addprefix $(CADC_HOME)/rtl/, \
  cadc_size_pkg.sv cadc_top.sv cadc_clock_mux.sv cadc_reset_sync.sv cadc_sync.sv cadc_crc8.sv \
  cadc_ring_ctrl.sv cadc_ring_core.sv cadc_row_ctrl.sv cadc_feeder.sv cadc_bank.sv \
  cadc_tile.sv cadc_lane.sv cadc_lane_input.sv cadc_coef_queue.sv cadc_clock_gate.sv)
ifeq ($(TOP_FORM),l4)
export VERILOG_FILES := $(subst /rtl/cadc_size_pkg.sv,/rtl/l4/cadc_size_pkg.sv,$(VERILOG_FILES))
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cadc_tile
export SYNTH_SCRIPT = $(TOP_FLOW)/synth.tcl
export SDC_FILE = $(CADC_HOME)/constraints/cadc_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7142
export ABC_AREA = 1

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/check_grid.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/sram_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/tile_inputs.tcl
ifeq ($(TOP_FORM),l4)
export PRE_RESIZE_TCL = $(TOP_FLOW)/port_drivers.tcl
endif
export POST_RESIZE_TCL = $(TOP_FLOW)/repair_place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# IHP's fanout limit of 8 binds the tree too, so leaves take 8 sinks at most.
# The core tree spans 3.8 mm from the clock mux in the west strip, and buffers
# every 200 um gave less insertion than every 100 um (4.3 against 4.8 ns at
# slow). The tree must see the macros: built across them, it looked better after
# legalization (core registers 4.07 to 4.54 ns against 4.04 to 4.85 ns), but its
# branches over the SRAMs detoured in global routing, and the registers then
# spread from 4.1 to 8.9 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 200
export PRE_CTS_TCL = $(TOP_FLOW)/clock_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock_srams.tcl
export CADC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03
# Detailed routing and its antenna diodes left 101 pins over the slew limit and 14
# over the capacitance limit on nets that cross the die, so repair aims lower.
export SLEW_MARGIN = 50
export CAP_MARGIN = 30

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
# The clock groups are balanced again on the global routes, so repair follows
# that and the antenna diodes, in the hook after global routing.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_srams.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
