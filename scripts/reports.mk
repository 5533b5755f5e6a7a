REPORT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORT_SCRIPTS := $(REPORT_PROJECT)/scripts
REPORT_CASES   := $(REPORT_PROJECT)/tests/cases
REPORT_PLATFORM := $(FLOW_HOME)/platforms/asap7

REPORT_TILE_RESULTS ?= $(REPORT_PROJECT)/build/flow/dps_tile/results/asap7/dps_tile/eco
REPORT_TOP_RESULTS  ?= $(REPORT_PROJECT)/build/flow/saola_dps/results/asap7/saola_dps/eco
REPORT_OUT     ?= $(REPORT_PROJECT)/build/reports
REPORT_THREADS ?= 2
REPORT_MODES   ?= func shift

# LIBERTY
# The lists are the flow's own, taken from each level's configuration, so the
# threshold flavors always match what the level was built with.
REPORT_TILE_CONFIG := $(REPORT_PROJECT)/flow/dps_tile/config.mk
REPORT_TOP_CONFIG  := $(REPORT_PROJECT)/flow/saola_dps/config.mk
REPORT_LIST_slow    := WC_NLDM_LIB_FILES
REPORT_LIST_fast    := BC_NLDM_LIB_FILES
REPORT_LIST_typical := TC_NLDM_LIB_FILES
REPORT_VIEW_slow    := dps_tile_slow.lib
REPORT_VIEW_fast    := dps_tile_fast.lib
REPORT_VIEW_typical := dps_tile_typ.lib

#   $(1) configuration  $(2) corner
report_libs = $(shell MAKEFLAGS= MAKELEVEL= make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) print-$(REPORT_LIST_$(2)) | sed -n 's/^$(REPORT_LIST_$(2)): //p')

# CLOCK REPORT
# One openroad session for each mode and corner. The final databases are read
# with their extracted SPEF. To report on a database without one, such as
# 4_cts.odb, empty the SPEF variable and the parasitics are estimated.
CLOCK_CORNERS   ?= slow fast typical
CLOCK_TILE_ODB  ?= $(REPORT_TILE_RESULTS)/6_final.odb
CLOCK_TILE_SPEF ?= $(REPORT_TILE_RESULTS)/6_final.spef
CLOCK_TOP_ODB   ?= $(REPORT_TOP_RESULTS)/6_final.odb
CLOCK_TOP_SPEF  ?= $(REPORT_TOP_RESULTS)/6_final.spef
CLOCK_TILE_VIEWS ?= $(REPORT_TILE_RESULTS)

#   $(1) level  $(2) database  $(3) SPEF  $(4) SDC  $(5) wire settings  $(6) Liberty files  $(7) mode  $(8) corner
clock_run = CLOCK_ODB=$(strip $(2)) CLOCK_SPEF=$(strip $(3)) CLOCK_SDC=$(strip $(4)) CLOCK_RC=$(strip $(5)) \
  CLOCK_LIBS='$(strip $(6))' CLOCK_CORNER=$(strip $(8)) SIGNOFF_MODE=$(strip $(7)) PLATFORM_DIR=$(REPORT_PLATFORM) \
  openroad -no_splash -exit -threads $(REPORT_THREADS) $(REPORT_SCRIPTS)/clock_report.tcl \
  > $(REPORT_OUT)/clock_$(strip $(1)_$(7)_$(8)).log 2>&1 || status=1; \
  echo "clock report $(strip $(1)), $(strip $(7)), $(strip $(8)):"; \
  grep -E '^(PASS|FAIL) |^run time' $(REPORT_OUT)/clock_$(strip $(1)_$(7)_$(8)).log;

clock_tile_run = $(call clock_run,tile,$(CLOCK_TILE_ODB),$(CLOCK_TILE_SPEF),$(REPORT_PROJECT)/constraints/dps_tile.sdc,\
  $(REPORT_PROJECT)/flow/scripts/tile_rc.tcl,$(call report_libs,$(REPORT_TILE_CONFIG),$(2)),$(1),$(2))

clock_top_run = $(call clock_run,top,$(CLOCK_TOP_ODB),$(CLOCK_TOP_SPEF),$(REPORT_PROJECT)/constraints/saola_dps.sdc,\
  $(REPORT_PROJECT)/flow/scripts/top_layer_rc.tcl,$(call report_libs,$(REPORT_TOP_CONFIG),$(2)) \
  $(CLOCK_TILE_VIEWS)/$(REPORT_VIEW_$(2)),$(1),$(2))

#   $(1) clock_tile_run or clock_top_run
clock_runs = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call $(1),$(mode),$(corner))))

.PHONY: clock-report clock-report-tile clock-report-top clock-report-bad

# Both levels run in one recipe, so that a parallel make never runs two
# sessions at once.
clock-report:
	@mkdir -p $(REPORT_OUT)
	@status=0; $(call clock_runs,clock_tile_run) $(call clock_runs,clock_top_run) exit $$status

clock-report-tile:
	@mkdir -p $(REPORT_OUT)
	@status=0; $(call clock_runs,clock_tile_run) exit $$status

clock-report-top:
	@mkdir -p $(REPORT_OUT)
	@status=0; $(call clock_runs,clock_top_run) exit $$status

# The clock report must fail on the placed tile, whose clock has no tree yet.
# Its parasitics are estimated from the placement.
CLOCK_BAD_ODB ?= $(REPORT_PROJECT)/build/flow/dps_tile/results/asap7/dps_tile/base/3_place.odb

clock-report-bad:
	@mkdir -p $(REPORT_OUT)
	@status=0; \
	$(call clock_run,bad,$(CLOCK_BAD_ODB),,$(REPORT_PROJECT)/constraints/dps_tile.sdc,\
	  $(REPORT_PROJECT)/flow/scripts/tile_rc.tcl,$(call report_libs,$(REPORT_TILE_CONFIG),typical),func,typical) \
	if [ $$status -eq 0 ]; then echo "clock_report passed a tile with no clock tree"; exit 1; fi
	grep -q '^FAIL clock_tree' $(REPORT_OUT)/clock_bad_func_typical.log
	@echo "clock_report failed on the tile with no clock tree, as it must"

# CELL COUNT
# The tile's count on its synthesized netlist is tile-count in the flow. Here
# both levels are counted on their final databases.
COUNT_TILE_ODB ?= $(REPORT_TILE_RESULTS)/6_final.odb
COUNT_TOP_ODB  ?= $(REPORT_TOP_RESULTS)/6_final.odb

.PHONY: cell-count cell-count-bad

cell-count:
	@mkdir -p $(REPORT_OUT)
	@status=0; \
	COUNT_LEVEL=tile COUNT_ODB=$(COUNT_TILE_ODB) openroad -no_splash -exit $(REPORT_SCRIPTS)/count_cells.tcl \
	  > $(REPORT_OUT)/count_tile.log 2>&1 || status=1; \
	COUNT_LEVEL=top COUNT_ODB=$(COUNT_TOP_ODB) openroad -no_splash -exit $(REPORT_SCRIPTS)/count_cells.tcl \
	  > $(REPORT_OUT)/count_top.log 2>&1 || status=1; \
	grep -hE '^(tile|top) |^(PASS|FAIL) ' $(REPORT_OUT)/count_tile.log $(REPORT_OUT)/count_top.log; \
	exit $$status

# The count must fail on a top whose cells are all SLVT.
cell-count-bad:
	@mkdir -p $(REPORT_OUT)
	PLATFORM_DIR=$(REPORT_PLATFORM) GOOD_ODB=$(COUNT_TOP_ODB) BAD_ODB=$(REPORT_OUT)/all_slvt_top.odb \
	  openroad -no_splash -exit $(REPORT_CASES)/all_slvt_top.tcl > $(REPORT_OUT)/all_slvt_top.log 2>&1
	if COUNT_LEVEL=top COUNT_ODB=$(REPORT_OUT)/all_slvt_top.odb openroad -no_splash -exit $(REPORT_SCRIPTS)/count_cells.tcl \
	  > $(REPORT_OUT)/count_top_bad.log 2>&1; then \
	  echo "count_cells passed a top of SLVT cells"; exit 1; \
	fi
	grep -q '^FAIL slvt_share' $(REPORT_OUT)/count_top_bad.log
	@echo "count_cells failed on the all-SLVT top, as it must"

# FLAT TIMING
# One sta session for each mode and corner, on the final netlists and SPEF of
# both levels. The standard cell lists of both levels are read, since the
# tile uses SLVT and the top does not.
FLAT_CORNERS      ?= slow fast
FLAT_TOP_NETLIST  ?= $(REPORT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(REPORT_TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(REPORT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF    ?= $(REPORT_TILE_RESULTS)/6_final.spef

#   $(1) name  $(2) tile SPEF  $(3) mode  $(4) corner
flat_run = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(strip $(2)) FLAT_SDC=$(REPORT_PROJECT)/constraints/saola_dps.sdc \
  FLAT_LIBS='$(sort $(call report_libs,$(REPORT_TILE_CONFIG),$(4)) $(call report_libs,$(REPORT_TOP_CONFIG),$(4)))' \
  FLAT_CORNER=$(strip $(4)) SIGNOFF_MODE=$(strip $(3)) \
  sta -no_splash -threads $(REPORT_THREADS) -exit $(REPORT_SCRIPTS)/flat_timing.tcl \
  > $(REPORT_OUT)/flat_$(strip $(1)_$(3)_$(4)).log 2>&1 || status=1; \
  echo "flat timing $(strip $(1)), $(strip $(3)), $(strip $(4)):"; \
  grep -E '^(PASS|FAIL) |^run time' $(REPORT_OUT)/flat_$(strip $(1)_$(3)_$(4)).log;

.PHONY: flat-timing flat-timing-bad

flat-timing:
	@mkdir -p $(REPORT_OUT)
	@status=0; \
	$(foreach mode,$(REPORT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,final,$(FLAT_TILE_SPEF),$(mode),$(corner)))) \
	exit $$status

# Flat timing must fail when the tile's SPEF states its capacitance unit a
# thousand times too large, which multiplies every wire load by a thousand.
# The unit line is scaled as it stands. The tile's SPEF gives pF, so a swap
# of fF for pF left it as it was, and in make signoff of commit f944728 the
# check passed it.
flat-timing-bad:
	@mkdir -p $(REPORT_OUT)
	sed 's/^\*C_UNIT 1 \([FP]F\)$$/*C_UNIT 1000 \1/' $(FLAT_TILE_SPEF) > $(REPORT_OUT)/tile_cap1000.spef
	grep -q '^\*C_UNIT 1000 [FP]F$$' $(REPORT_OUT)/tile_cap1000.spef
	@status=0; \
	$(call flat_run,bad,$(REPORT_OUT)/tile_cap1000.spef,func,slow) \
	if [ $$status -eq 0 ]; then echo "flat_timing passed a tile SPEF with its capacitances scaled a thousandfold"; exit 1; fi
	grep -q '^FAIL setup' $(REPORT_OUT)/flat_bad_func_slow.log
	@echo "flat_timing failed on the tile SPEF with a thousandfold capacitance unit, as it must"

# SCAN ENABLE TIMING
# Flat, in shift, with the case analysis on scan_en lifted: setup at the slow
# corner and hold at the fast one, both judged in each session.
.PHONY: scan-en-timing scan-en-timing-bad

scan-en-timing:
	@mkdir -p $(REPORT_OUT)
	@status=0; \
	$(foreach corner,slow fast,FLAT_SCAN_EN=1 $(call flat_run,scan_en,$(FLAT_TILE_SPEF),shift,$(corner))) \
	exit $$status

# With the SDC's case analysis left on scan_en no SE pin is reached, which is
# how sign-off sees it, so the check must fail.
scan-en-timing-bad:
	@mkdir -p $(REPORT_OUT)
	@status=0; \
	FLAT_SCAN_EN=keep_case $(call flat_run,scan_en_bad,$(FLAT_TILE_SPEF),shift,fast) \
	if [ $$status -eq 0 ]; then echo "scan-en-timing passed with scan_en held by case analysis"; exit 1; fi
	grep -q '^FAIL scan_en_reach' $(REPORT_OUT)/flat_scan_en_bad_shift_fast.log
	@echo "scan-en-timing failed with scan_en held by case analysis, as it must"

# ALL REPORTS
.PHONY: reports reports-bad

# One report at a time, each run to its end even when another fails.
reports:
	$(MAKE) --no-print-directory -k -j1 -f $(REPORT_SCRIPTS)/reports.mk clock-report cell-count flat-timing

reports-bad:
	$(MAKE) --no-print-directory -k -j1 -f $(REPORT_SCRIPTS)/reports.mk clock-report-bad cell-count-bad flat-timing-bad
