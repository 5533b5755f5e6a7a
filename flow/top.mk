# TOP LEVEL
# A stage is redone only when the content of one of its inputs changes. Each stage depends on
# a list of checksums, which is rewritten only when it differs.
TOP_WORK ?= build/flow/saola_dps
TOP_TILE_VIEWS ?= build/flow/dps_tile/results/asap7/dps_tile/eco
TOP_SDC ?= constraints/saola_dps.sdc
TOP_CONFIG := flow/saola_dps/config.mk
TOP_RESULTS := $(TOP_WORK)/results/asap7/saola_dps/base
TOP_TILE_FILES := $(addprefix $(TOP_TILE_VIEWS)/,dps_tile.lef dps_tile_slow.lib dps_tile_fast.lib)

# The platform assigns DONT_USE_CELLS outright, so the addition must come from the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
  SDC_FILE=$(abspath $(TOP_SDC)) \
  'DONT_USE_CELLS=$(TOP_DONT_USE)' \
  $(TOP_ORFS_ARGS)

TOP_SYNTH_INPUTS = flow/top.mk $(TOP_CONFIG) $(sort $(wildcard rtl/*.sv)) $(TOP_SDC) $(TOP_TILE_FILES)
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_TILE_FILES) \
  $(addprefix flow/scripts/,top_grid.tcl top_floorplan.tcl top_pins.tcl tile_scan_swap.tcl tile_scan_twin.tcl top_macros.tcl \
  top_regions.tcl top_pdn.tcl top_layer_rc.tcl)
TOP_PLACE_INPUTS = $(TOP_CONFIG) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
  $(addprefix flow/scripts/,top_place.tcl scan_stitch.tcl tile_scan_twin.tcl top_place_repair.tcl top_layer_rc.tcl)
TOP_CTS_INPUTS = $(TOP_CONFIG) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
  $(addprefix flow/scripts/,top_cts_pre.tcl top_clock_trunk.tcl top_cts.tcl top_layer_rc.tcl)
TOP_GRT_INPUTS = $(TOP_CONFIG) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(addprefix flow/scripts/,top_layer_rc.tcl top_grt.tcl)
TOP_ROUTE_INPUTS = $(TOP_CONFIG) $(TOP_RESULTS)/5_1_grt.odb flow/scripts/top_layer_rc.tcl
TOP_FINAL_INPUTS = $(TOP_CONFIG) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
  $(addprefix flow/scripts/,top_layer_rc.tcl top_final.tcl) scripts/gds_nodate.py \
  $(TOP_TILE_VIEWS)/6_final.gds

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-image top-clean FORCE

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb

# CHECKSUMS
define top_checksums
$(TOP_WORK)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "saola_dps $(1) inputs changed"; fi
endef
$(eval $(call top_checksums,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top_checksums,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_checksums,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top_checksums,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_checksums,grt,$(TOP_GRT_INPUTS)))
$(eval $(call top_checksums,route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_checksums,final,$(TOP_FINAL_INPUTS)))

# STAGES
$(TOP_TILE_FILES):
	@echo "No dps_tile abstract in $(TOP_TILE_VIEWS): make tile-abstract (or tile-abstract-place) first."
	@exit 1

$(TOP_TILE_VIEWS)/6_final.gds:
	@echo "No dps_tile GDS in $(TOP_TILE_VIEWS): make tile-final first."
	@exit 1

$(TOP_RESULTS)/1_synth.odb: $(TOP_WORK)/synth.md5
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/1_synth.sdc: $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan.md5
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/2_floorplan.sdc: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_WORK)/place.md5
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/3_place.sdc: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/cts.md5
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/4_cts.sdc: $(TOP_RESULTS)/4_cts.odb

# Global route is a stage of its own, so that congestion and timing can be
# judged before detailed routing starts.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_WORK)/grt.md5
	$(TOP_ORFS) do-5_1_grt

# Detailed routing gets more threads than the other stages. Each count is
# fixed, so a run repeats exactly.
TOP_ROUTE_CORES ?= 10

$(TOP_RESULTS)/5_route.odb: $(TOP_WORK)/route.md5
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/5_route.sdc: $(TOP_RESULTS)/5_route.odb

# KLayout writes the time of writing into the GDS; it is cleared, so that two
# builds of one database give the same bytes.
$(TOP_RESULTS)/6_final.odb: $(TOP_WORK)/final.md5
	$(TOP_ORFS) do-finish do-gds
	python3 scripts/gds_nodate.py $(TOP_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output.
.PHONY: top-abstract
top-abstract: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) do-generate_abstract CORNERS=slow
	$(TOP_ORFS) do-generate_abstract CORNERS=fast
	$(TOP_ORFS) do-generate_abstract CORNERS= CORNER=TC

# PICTURE
top-image: $(TOP_WORK)/saola_dps.png

$(TOP_WORK)/saola_dps.png: $(TOP_RESULTS)/2_floorplan.odb flow/scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_DB=$< TOP_IMAGE=$@ \
	  openroad -no_init -exit -threads 4 flow/scripts/top_image.tcl > $(TOP_WORK)/saola_dps_image.log

top-clean:
	rm -rf $(TOP_WORK)

FORCE:

# TIMING AT SS
# TOP_REPORT_STAGE names the database, as 3_place or 5_1_grt.
TOP_REPORT_STAGE ?= 3_place
.PHONY: top-timing
top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/timing_report.tcl) \
	  REPORT_DB=$(abspath $(TOP_RESULTS))/$(TOP_REPORT_STAGE).odb REPORT_SDC=$(abspath $(TOP_SDC)) \
	  RUN_LOG_NAME_STEM=$(TOP_REPORT_STAGE)_timing_ss
