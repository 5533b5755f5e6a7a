# ECO ON THE ROUTED TILE
# The ECO reads the routed database of the base variant and writes everything
# in the variant eco of the same work folder, so base is only ever read. The
# stages run in a make of their own with TILE_VARIANT=eco, because a
# target-specific variant would also reach tile-final and its stages.
TILE_ECO_TOP   := $(abspath $(firstword $(MAKEFILE_LIST)))
TILE_ECO_SCRIPT = $(TILE_FLOW_DIR)/scripts/tile_eco.tcl
TILE_ECO_BASE   = $(TILE_WORK)/results/asap7/dps_tile/base
TILE_ECO_CORES ?= 8
# Set empty to take base as it stands, without checking its stages.
TILE_ECO_AFTER ?= tile-final

.PHONY: tile-eco tile-eco-stages
tile-eco: $(TILE_ECO_AFTER)
	$(MAKE) --no-print-directory -f $(TILE_ECO_TOP) TILE_VARIANT=eco \
	  TILE_CORES=$(TILE_ECO_CORES) tile-eco-stages

# Base's final SPEF gives the timing before the change. The final stage reads
# the routed SDC, and sign-off the synthesized netlist, both as in base.
TILE_ECO_FILES = $(TILE_ECO_SCRIPT) $(call TILE_HOOK,grt rc) \
  $(addprefix $(TILE_ECO_BASE)/,5_route.odb 5_route.sdc 6_final.spef)

tile-eco-stages:
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_ECO_BASE)/5_route.sdc $(TILE_ECO_BASE)/1_2_yosys.v $(TILE_RESULTS)/
	$(call tile_stage,eco,$(TILE_ECO_FILES),,\
	  run RUN_SCRIPT=$(TILE_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco TILE_ECO_BASE=$(TILE_ECO_BASE),$(TILE_RESULTS)/5_route.odb)
	$(call tile_stage,final,,eco,\
	  do-finish,$(TILE_RESULTS)/6_final.odb)
	$(call tile_stage,gds,$(TILE_GDS_FILES),final,\
	  do-gds,$(TILE_RESULTS)/6_final.gds,$(TILE_GDS_DATE))
	$(call tile_stage,abstract_slow,,final,\
	  do-generate_abstract CORNERS=slow,$(TILE_RESULTS)/dps_tile_slow.lib)
	$(call tile_stage,abstract_fast,,final,\
	  do-generate_abstract CORNERS=fast,$(TILE_RESULTS)/dps_tile_fast.lib)
	$(call tile_stage,abstract_typ,,final,\
	  do-generate_abstract CORNERS= CORNER=TC,$(TILE_RESULTS)/dps_tile_typ.lib)
