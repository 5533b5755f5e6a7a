PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = saola_dps
export DESIGN_NICKNAME = saola_dps

# TILE ABSTRACT
# The tile is a black box here, seen only through its abstract (one LEF, one Liberty file a corner),
# written from the signed-off tile, its ECO result.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/flow/dps_tile/results/asap7/dps_tile/eco
export ADDITIONAL_LEFS = $(TILE_VIEWS)/dps_tile.lef
ifeq ($(CORNER),TC)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/dps_tile_typ.lib
else
export ADDITIONAL_LIBS = $(TILE_VIEWS)/dps_tile_slow.lib
endif
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/dps_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/dps_tile_fast.lib
# SLVT stays out of the top's libraries, so its share of cells here is zero.
export ASAP7_USE_VT = LVT RVT
# With a margin of 20 ps the repair after the tree met 11,729 endpoints and
# ran out of buffers (RSZ-0060); 813 miss hold with no margin at all, most of
# them where the free branch launches into the stream buffers' gated branches.
export HOLD_SLACK_MARGIN = 5
export NUM_CORES = 8

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/saola_dps.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES = dps_tile
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
# Band width. The plan expected about 14,000 cells in the top. The trial synthesis at N = 8
# gives about 26,800 cells and 4,300 um2, most of it in the two stream buffers (3N x 128
# flops each, about 1,500 um2 with their multiplexers). Each buffer lies along one band arm of
# about 180 um (two tile rows and a channel). At a local utilization of 45% it needs
# 1,500 / 0.45 / 180 = 18.5 um, so both bands are 20 um wide. The rest of the bands (about
# 15,000 um2 in all) carries the broadcast buses, repeaters and the clock trunk.
export TOP_BAND_WIDTH = 20
# The horizontal band is wider. Its east arm holds the voltage buffer (24 words
# of 128 bits, each output bit a select of 24) and the broadcast's return
# stage, and at 20 um its global route did not converge (17,706 overflowing
# gcells after 15 rounds). 32 um gives 60% more tracks and area there.
export TOP_HORIZONTAL_BAND_WIDTH = 32
# Channel width. At the cut beside the vertical band a plain channel carries the buses of two
# tiles (about 280 wires). 12 um give 250 tracks on M4 and 187 on M6, 437 in all.
export TOP_CHANNEL_WIDTH = 12
# Lane width. Beside each tile's bus edge a lane holds that tile's own pipeline stages, about
# 65 flops (25 um2) a tile, which 4 um along an 84 um edge hold at 10%.
export TOP_LANE_WIDTH = 4
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_pins.tcl
# The scan swap is shared with the tile and finds its helpers through TILE_SCRIPTS.
export TILE_SCRIPTS = $(TOP_SCRIPTS)
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_regions.tcl
# Rows stop 1 um short of a tile, so a 12 um channel keeps 10 um of rows.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# LAYERS
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/top_layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
# Timing-driven global placement stops in its buffering step (RSZ-2008, no wire step
# options on a sequencer net that reaches all twelve tiles), so the placer is driven by
# routability alone. Timing is repaired after placement.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
# Slew is repaired to 80% of the library's 320 ps. Repaired to the limit itself,
# 386 pins of the routed top came out between 320 and 421 ps at SS, on band
# nets whose extracted wires were slower than the estimate.
export SLEW_MARGIN = 20
# Longest wire a driver takes along a band, about 70 ps of slew at SS from a
# BUFx4 on M4. The band arms are 180 um long.
export TOP_MAX_WIRE_LENGTH = 100
# Chains 12 to 14 run through the top's clk flops and chain 15 through its ring_clk flops.
export SCAN_CHAINS = clk {12 13 14} ring_clk 15

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Trunk and branches of the top's own (top_clock_trunk.tcl, sourced by the
# PRE_CTS hook). At 90 um between buffers the tile leaves' inputs saw 165 ps of
# slew at TT.
export TOP_CLOCK_BUFFER_STEP = 60
export TOP_CLOCK_TAP_SPAN = 48
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts.tcl
# The flow drops SDC_FILE after synthesis, so the hook reads the SDC under its own name.
export TOP_FLOW_SDC = $(SDC_FILE)

# ROUTING AND REPORTS
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt.tcl
# Hold margin of the repair after global route. 466 endpoints of the last
# routed top lay within 10 ps at global route, and 11,079 within 20 ps.
export TOP_GRT_HOLD_MARGIN = 10
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final.tcl
export SKIP_REPORT_METRICS = 1
