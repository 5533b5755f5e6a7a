export PLATFORM        = asap7
export DESIGN_NAME     = dps_tile
export DESIGN_NICKNAME = dps_tile

TILE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TILE_SCRIPTS := $(TILE_ROOT)/flow/scripts
TILE_RTL     ?= $(TILE_ROOT)/rtl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TILE_RTL)/, \
  dps_pkg.sv \
  dps_clock_gate.sv \
  dps_tile_ctrl.sv \
  dps_regfile.sv \
  dps_coef_store.sv \
  dps_neighbor.sv \
  dps_cmac.sv \
  dps_cadd.sv \
  dps_tile.sv)
# The flow drops SDC_FILE after synthesis, so hooks read the SDC as TILE_SDC.
export SDC_FILE ?= $(TILE_ROOT)/constraints/dps_tile.sdc
export TILE_SDC  = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

# Map against the slow corner. The platform's default corner is the fast one.
export CORNER = WC

# LVT comes first, so flops, ties and clock buffers are LVT. The one-cycle
# accumulate does not close in RVT at SS. SLVT is left to the mapper and the
# resizer for the worst paths, under the cap of 35% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full-adder map and the built-in abc pass both give slow arithmetic
# at this size, so adders go through the Kogge-Stone map and the speed script.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# The register file stays a module of its own, so its area can be reported.
# The slang frontend names each module after its instance path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_KEEP_MODULES      = dps_regfile$$dps_tile.regfile
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_SCRIPTS)/tile_rc.tcl

# FLOORPLAN
export TILE_UTILIZATION = 58
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL  = $(TILE_SCRIPTS)/tile_die.tcl
export FOOTPRINT_TCL      = $(TILE_SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_scan_swap.tcl
export PDN_TCL            = $(TILE_SCRIPTS)/tile_pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
# Every cell keeps one free site on each side. Without it, the clock tree,
# hold and repair buffers (1,346 added after placement) were legalized into
# the flop clusters of the coefficient store and register file, some 6 um bins
# reached 100% of their area, and detailed routing stalled there with 20,702
# violations after its first pass.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/tile_supply.tcl
export SCAN_CHAINS = clk {0 1 2 3}

# CLOCK TREE
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_SCRIPTS)/tile_cts.tcl
# Hold inside a block reads a few ps worse in flat timing at the top.
export HOLD_SLACK_MARGIN      = 10

# ROUTING AND REPORTS
export PRE_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_grt.tcl
export SKIP_REPORT_METRICS = 1

# ABSTRACT
export ABSTRACT_SOURCE = 6_final
