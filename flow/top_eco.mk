# ECO ON THE ROUTED TOP
# The ECO reads the routed top of the base variant and writes the variant eco
# in the same work folder, so base is only ever read. Base's files are checked
# by hand and never named as prerequisites, because their rules in the top's
# makefile would rebuild the whole top after any change to it or to the
# configuration.
TOP_ECO_BASE = $(abspath $(TOP_WORK)/results/asap7/saola_dps/base)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/saola_dps/eco
TOP_ECO_SCRIPT = $(abspath flow/scripts/top_eco.tcl)
TOP_ECO_CORES ?= 12

TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) \
  PRE_FINAL_REPORT_TCL=$(abspath flow/scripts/top_final.tcl)

TOP_ECO_BASE_FILES = $(addprefix $(TOP_ECO_BASE)/,5_route.odb 5_route.sdc 6_final.spef)
TOP_ECO_INPUTS = flow/top_eco.mk $(TOP_CONFIG) $(TOP_SDC) $(TOP_ECO_BASE_FILES) $(TOP_TILE_FILES) \
  $(TOP_TILE_VIEWS)/6_final.gds $(addprefix flow/scripts/,top_eco.tcl top_eco_split.tcl top_eco_extract.tcl top_layer_rc.tcl top_grt.tcl top_final.tcl)

.PHONY: top-eco top-eco-always

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# CHECKSUM
$(TOP_WORK)/eco.md5: top-eco-always
	@for file in $(TOP_ECO_BASE_FILES) $(TOP_TILE_FILES) $(TOP_TILE_VIEWS)/6_final.gds; do \
	  if [ ! -f $$file ]; then echo "No $$file: make top-final first."; exit 1; fi; \
	done
	@mkdir -p $(@D)
	@md5sum $(TOP_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "saola_dps eco inputs changed"; fi

# STAGES
# The final stage reads the routed SDC, which the ECO leaves as it was.
$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_WORK)/eco.md5
	rm -f $@
	mkdir -p $(@D)
	cp $(TOP_ECO_BASE)/5_route.sdc $(@D)/5_route.sdc
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco TOP_ECO_BASE=$(TOP_ECO_BASE)

# The final stage is redone when the routed database or the date clearing
# changes in content. KLayout writes the time of writing into the GDS; it is
# cleared, so that two builds of one database give the same bytes.
$(eval $(call top_checksums,eco_final,$(TOP_ECO_RESULTS)/5_route.odb scripts/gds_nodate.py))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_WORK)/eco_final.md5
	$(TOP_ECO_ORFS) do-finish do-gds
	python3 scripts/gds_nodate.py $@

top-eco-always:

# HAND-OFF VIEWS
# From the ECO result, one corner a session: with several loaded, the fast
# view gets the slow clock-to-output. The script leaves out the clock ports'
# driving cell, which the model would add to every arc.
TOP_ABSTRACT = $(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/top_abstract.tcl)

.PHONY: top-eco-abstract
top-eco-abstract: $(TOP_ECO_RESULTS)/6_final.gds
	$(TOP_ABSTRACT) RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow
	$(TOP_ABSTRACT) RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast
	$(TOP_ABSTRACT) RUN_LOG_NAME_STEM=abstract_typ CORNERS= CORNER=TC
