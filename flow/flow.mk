TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_PROJECT  := $(abspath $(TILE_FLOW_DIR)/..)

TILE_CONFIG  ?= $(TILE_FLOW_DIR)/dps_tile/config.mk
TILE_WORK    ?= $(TILE_PROJECT)/build/flow/dps_tile
TILE_VARIANT ?= base
TILE_CORES   ?= 4
# Routing is most of the run, so it gets more threads. Each count is fixed, so
# every run of a stage repeats exactly.
TILE_ROUTE_CORES ?= 10
TILE_SDC     ?= $(TILE_PROJECT)/constraints/dps_tile.sdc
TILE_RTL     ?= $(TILE_PROJECT)/rtl

TILE_RESULTS = $(TILE_WORK)/results/asap7/dps_tile/$(TILE_VARIANT)
TILE_LOGS    = $(TILE_WORK)/logs/asap7/dps_tile/$(TILE_VARIANT)
TILE_STAMPS  = $(TILE_WORK)/stamps/$(TILE_VARIANT)

# The platform assigns DONT_USE_CELLS outright, so the addition must come from
# the command line. DFFHQx4 has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Settings that enter every stage's key. The thread count is left out, so a
# run on fewer threads reuses the stages already built.
TILE_SETTINGS = $(TILE_VARIANT) $(TILE_DONT_USE) $(TILE_SDC) $(TILE_RTL)

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) \
  NUM_CORES=$(TILE_CORES) \
  SDC_FILE=$(TILE_SDC) \
  TILE_RTL=$(TILE_RTL) \
  'DONT_USE_CELLS=$(TILE_DONT_USE)'

# Files each stage reads besides the configuration
TILE_SOURCES = $(shell $(TILE_ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
TILE_HOOK    = $(addprefix $(TILE_FLOW_DIR)/scripts/tile_,$(addsuffix .tcl,$(1)))
TILE_FLOORPLAN_FILES = $(call TILE_HOOK,die pins scan_twin scan_swap pdn rc)
TILE_PLACE_FILES     = $(TILE_FLOW_DIR)/scripts/scan_stitch.tcl $(call TILE_HOOK,scan_twin supply rc)
TILE_CTS_FILES       = $(call TILE_HOOK,cts rc)
TILE_ROUTE_FILES     = $(call TILE_HOOK,grt rc)
# KLayout writes the time of writing into the GDS; it is cleared, so that two
# builds of one database give the same bytes.
TILE_GDS_FILES       = $(TILE_PROJECT)/scripts/gds_nodate.py
TILE_GDS_DATE        = python3 $(TILE_PROJECT)/scripts/gds_nodate.py $(TILE_RESULTS)/6_final.gds

# A stage runs again only when the content of what it reads has changed: its
# own files, the settings above and the key of the stage before it. File dates
# are never consulted, and ORFS is called through its do- targets, which skip
# its own date checks.
#   $(1) stage  $(2) files it reads  $(3) stage before it  $(4) ORFS targets  $(5) result
#   $(6) a command run on the result after ORFS, if any
define tile_stage
	@mkdir -p $(TILE_STAMPS)
	@key=$$( { echo '$(TILE_SETTINGS)'; cat $(if $(3),$(TILE_STAMPS)/$(3).key) $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$(cat $(TILE_STAMPS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(5)) kept"; \
	else \
	  rm -f $(TILE_STAMPS)/$(1).key; \
	  start=$$(date +%s); \
	  $(TILE_ORFS) $(4) || exit 1; \
	  $(if $(6),$(6) || exit 1;) \
	  echo $$key > $(TILE_STAMPS)/$(1).key; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# STAGES
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-abstract-place

tile-synth:
	$(call tile_stage,synth,$(TILE_CONFIG) $(TILE_SDC) $(TILE_SOURCES),,\
	  do-yosys-canonicalize do-yosys do-1_synth,$(TILE_RESULTS)/1_synth.odb)

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,$(TILE_FLOORPLAN_FILES),synth,\
	  do-floorplan,$(TILE_RESULTS)/2_floorplan.odb)

tile-place: tile-floorplan
	$(call tile_stage,place,$(TILE_PLACE_FILES),floorplan,\
	  do-place,$(TILE_RESULTS)/3_place.odb)

tile-cts: tile-place
	$(call tile_stage,cts,$(TILE_CTS_FILES),place,\
	  do-cts,$(TILE_RESULTS)/4_cts.odb)

tile-route: tile-cts
	$(call tile_stage,route,$(TILE_ROUTE_FILES),cts,\
	  do-route NUM_CORES=$(TILE_ROUTE_CORES),$(TILE_RESULTS)/5_route.odb)

tile-final: tile-route
	$(call tile_stage,final,,route,\
	  do-finish,$(TILE_RESULTS)/6_final.odb)
	$(call tile_stage,gds,$(TILE_GDS_FILES),final,\
	  do-gds,$(TILE_RESULTS)/6_final.gds,$(TILE_GDS_DATE))

# One corner a session: with both loaded, the fast view gets the slow
# clock-to-output and hides hold misses at the top.
tile-abstract: tile-final
	$(call tile_stage,abstract_slow,,final,\
	  do-generate_abstract CORNERS=slow,$(TILE_RESULTS)/dps_tile_slow.lib)
	$(call tile_stage,abstract_fast,,final,\
	  do-generate_abstract CORNERS=fast,$(TILE_RESULTS)/dps_tile_fast.lib)
	$(call tile_stage,abstract_typ,,final,\
	  do-generate_abstract CORNERS= CORNER=TC,$(TILE_RESULTS)/dps_tile_typ.lib)
	mkdir -p $(TILE_WORK)/views
	cp $(addprefix $(TILE_RESULTS)/,dps_tile.lef dps_tile_slow.lib dps_tile_fast.lib dps_tile_typ.lib) $(TILE_WORK)/views/

# Views of the placed tile, one corner a session, so that the top can be
# placed before the tile is routed. The routed tile's views replace them.
tile-abstract-place: tile-place
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS= CORNER=TC
	mkdir -p $(TILE_WORK)/views
	cp $(addprefix $(TILE_RESULTS)/,dps_tile.lef dps_tile_slow.lib dps_tile_fast.lib dps_tile_typ.lib) $(TILE_WORK)/views/

# Views of the tile after its tree, for a top run ahead of the tile's routing.
# Its clock latency reads some tens of ps above the routed tile's.
.PHONY: tile-abstract-cts
tile-abstract-cts: tile-cts
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=slow
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=fast
	$(TILE_ORFS) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS= CORNER=TC
	mkdir -p $(TILE_WORK)/views
	cp $(addprefix $(TILE_RESULTS)/,dps_tile.lef dps_tile_slow.lib dps_tile_fast.lib dps_tile_typ.lib) $(TILE_WORK)/views/

# REPORTS AND CHECKS
.PHONY: tile-count tile-timing tile-place-check tile-floorplan-check

tile-count: tile-synth
	COUNT_ODB=$(TILE_RESULTS)/1_synth.odb openroad -no_splash -log $(TILE_LOGS)/1_count_cells.log \
	  -exit $(TILE_PROJECT)/scripts/count_cells.tcl

tile-timing: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW_DIR)/scripts/tile_timing_report.tcl \
	  RUN_LOG_NAME_STEM=3_timing_ss

tile-place-check: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW_DIR)/scripts/tile_place_check.tcl \
	  RUN_LOG_NAME_STEM=3_place_check

tile-floorplan-check: tile-place
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb openroad -no_splash -log $(TILE_LOGS)/3_check_floorplan.log \
	  -exit $(TILE_PROJECT)/scripts/check_floorplan.tcl

# PICTURE
.PHONY: tile-image
tile-image: tile-place
	QT_QPA_PLATFORM=offscreen TILE_IMAGE_DB=$(TILE_RESULTS)/3_place.odb TILE_IMAGE=doc/images/dps_tile_place.png \
	  openroad -no_init -exit -threads $(TILE_CORES) $(TILE_FLOW_DIR)/scripts/tile_image.tcl > $(TILE_LOGS)/3_image.log

# The floorplan check must fail on a tile with a bus pin on the north edge.
.PHONY: tile-floorplan-check-bad
tile-floorplan-check-bad: tile-place
	GOOD_ODB=$(TILE_RESULTS)/3_place.odb BAD_ODB=$(TILE_WORK)/bad_pin.odb \
	  openroad -no_splash -exit $(TILE_PROJECT)/tests/cases/bad_pin.tcl > $(TILE_LOGS)/bad_pin.log 2>&1
	if CHECK_ODB=$(TILE_WORK)/bad_pin.odb CHECK_FLOORPLAN_ODB=$(TILE_RESULTS)/2_floorplan.odb \
	  openroad -no_splash -exit $(TILE_PROJECT)/scripts/check_floorplan.tcl > $(TILE_LOGS)/3_check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a tile with a pin on the north edge"; exit 1; \
	fi
	grep -q '^FAIL pins_south' $(TILE_LOGS)/3_check_floorplan_bad.log
	@echo "check_floorplan failed on the bad tile, as it must"

# The cell count must fail on a tile whose cells are all SLVT.
.PHONY: tile-count-bad
tile-count-bad: tile-synth
	GOOD_ODB=$(TILE_RESULTS)/1_synth.odb BAD_ODB=$(TILE_WORK)/all_slvt.odb \
	  openroad -no_splash -exit $(TILE_PROJECT)/tests/cases/all_slvt.tcl > $(TILE_LOGS)/all_slvt.log 2>&1
	if COUNT_ODB=$(TILE_WORK)/all_slvt.odb openroad -no_splash -exit $(TILE_PROJECT)/scripts/count_cells.tcl \
	  > $(TILE_LOGS)/1_count_cells_bad.log 2>&1; then \
	  echo "count_cells passed a tile of SLVT cells"; exit 1; \
	fi
	grep -q '^FAIL slvt_share' $(TILE_LOGS)/1_count_cells_bad.log
	@echo "count_cells failed on the all-SLVT tile, as it must"
