# HAND-OFF VIEWS
# Every view is made again from the final databases that make signoff signs
# off, in a folder emptied first. A missing source stops the target at once.
# The GDS check, the manifest and the load check then each run, and the
# target fails if any did.
HANDOFF_OUT  ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_WORK ?= build/handoff_check
HANDOFF_JOBS ?= 3
# A folder with another build's saola_dps.gds and dps_tile.gds, for the
# manifest to compare byte for byte; empty, no comparison is made.
HANDOFF_REFERENCE ?=
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Liberty lists of each corner, as each level's configuration gives them
HANDOFF_LIST_slow = WC_NLDM_LIB_FILES
HANDOFF_LIST_typ  = TC_NLDM_LIB_FILES
HANDOFF_LIST_fast = BC_NLDM_LIB_FILES
#   $(1) level  $(2) corner
handoff_libs = $(shell MAKEFLAGS= MAKELEVEL= make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) print-$(HANDOFF_LIST_$(2)) | sed -n 's/^$(HANDOFF_LIST_$(2)): //p')

HANDOFF_RESULTS_saola_dps = $(SIGNOFF_TOP_RESULTS)
HANDOFF_RESULTS_dps_tile  = $(SIGNOFF_TILE_RESULTS)
# The top's sessions read the tile's timing view of the same corner.
HANDOFF_VIEW_saola_dps = $(SIGNOFF_TILE_RESULTS)/dps_tile_$(1).lib
HANDOFF_VIEW_dps_tile  =

HANDOFF_NETLISTS = $(foreach level,saola_dps dps_tile,$(HANDOFF_OUT)/$(level)_physical.v)
HANDOFF_TOP_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/saola_dps_$(corner)_max.lib \
  $(HANDOFF_OUT)/saola_dps_$(corner)_min.lib) $(HANDOFF_OUT)/saola_dps.lef $(HANDOFF_OUT)/saola_dps_overlap.lef
HANDOFF_SDCS = $(foreach level,saola_dps dps_tile,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-views handoff-check handoff-check-bad

handoff:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	$(PYTHON) scripts/handoff_files.py --top $(SIGNOFF_TOP_RESULTS) --tile $(SIGNOFF_TILE_RESULTS) --out $(HANDOFF_OUT) copy
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@failed=""; \
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_OUT)/saola_dps.gds $(HANDOFF_OUT)/dps_tile.gds \
	  > $(HANDOFF_LOGS)/gds.log 2>&1 || failed="$$failed gds"; \
	cat $(HANDOFF_LOGS)/gds.log; \
	$(PYTHON) scripts/handoff_files.py --top $(SIGNOFF_TOP_RESULTS) --tile $(SIGNOFF_TILE_RESULTS) \
	  --out $(HANDOFF_OUT) $(if $(HANDOFF_REFERENCE),--reference $(HANDOFF_REFERENCE)) manifest || failed="$$failed manifest"; \
	$(MAKE) --no-print-directory handoff-check || failed="$$failed handoff-check"; \
	for bad in handoff-check-bad handoff-check-bad-notch handoff-check-bad-clock handoff-check-bad-model; do \
	  $(MAKE) --no-print-directory $$bad || failed="$$failed $$bad"; \
	done; \
	if [ -n "$$failed" ]; then echo "make handoff failed:$$failed"; exit 1; fi; \
	echo "make handoff: every view written and checked"

handoff-views: $(HANDOFF_TOP_VIEWS) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS)

# THE TOP'S TIMING MODELS AND ABSTRACT
# Written here from the signed-off database, one corner a session: with
# several loaded, the fast view gets the slow clock-to-output. The slow
# session also writes the abstract LEF. The tools' own first versions (those
# of release 1.0) stay in $(HANDOFF_WORK) with the suffix _stock.
HANDOFF_ABSTRACT = $(TOP_ECO_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(abspath flow/scripts/top_abstract.tcl) \
  ABSTRACT_OUT=$(abspath $(HANDOFF_OUT)) ABSTRACT_WORK=$(abspath $(HANDOFF_WORK))
HANDOFF_ABSTRACT_slow = CORNERS=slow
HANDOFF_ABSTRACT_fast = CORNERS=fast
HANDOFF_ABSTRACT_typ  = CORNERS= CORNER=TC

$(HANDOFF_WORK)/saola_dps_%_written.lib:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "saola_dps_$*_written.lib from $(SIGNOFF_TOP_RESULTS)/6_final.odb"
	@$(HANDOFF_ABSTRACT) RUN_LOG_NAME_STEM=handoff_abstract_$* $(HANDOFF_ABSTRACT_$*) \
	  > $(HANDOFF_LOGS)/saola_dps_views_$*.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/saola_dps_views_$*.log; exit 1; }
	@test -s $@ || { echo "FAIL no $@"; exit 1; }
	@grep -E '^(clock tree path|abstract LEF)' $(HANDOFF_LOGS)/saola_dps_views_$*.log

$(HANDOFF_OUT)/saola_dps.lef: $(HANDOFF_WORK)/saola_dps_slow_written.lib
	@test -s $@ || { echo "FAIL no $@"; exit 1; }

$(HANDOFF_OUT)/saola_dps_overlap.lef: flow/saola_dps/overlap.lef
	cp $< $@

# The model as written is timed at every port in each mode, as is the block
# itself, and scripts/model_calibrate.py shifts the arcs where the model reads
# more slack than the block: a late model for setup, an early one for hold.
#   $(1) corner  $(2) mode
define handoff_written_rule
$(HANDOFF_WORK)/model_written_$(1)_$(2).tsv: HANDOFF_CHECK_LIB = $(HANDOFF_WORK)/saola_dps_$(1)_written.lib
$(HANDOFF_WORK)/model_written_$(1)_$(2).tsv: $(HANDOFF_WORK)/saola_dps_$(1)_written.lib $(HANDOFF_OUT)/saola_dps.lef \
  $(HANDOFF_OUT)/saola_dps_overlap.lef $(HANDOFF_OUT)/saola_dps_$(2)_$(1).sdc
	@rm -f $$@
	@status=0; $$(call handoff_check_run,written,$(1),$(2)) test -s $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_written_rule,$(corner),$(mode)))))

#   $(1) corner
define handoff_model_rule
$(HANDOFF_OUT)/saola_dps_$(1)_max.lib: $(HANDOFF_WORK)/saola_dps_$(1)_written.lib \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/model_written_$(1)_$(mode).tsv $(HANDOFF_WORK)/block_$(1)_$(mode).tsv)
	$(PYTHON) scripts/model_calibrate.py --liberty $$< \
	  $(foreach mode,$(HANDOFF_MODES),--pair $(HANDOFF_WORK)/model_written_$(1)_$(mode).tsv $(HANDOFF_WORK)/block_$(1)_$(mode).tsv) \
	  --sdc $(HANDOFF_OUT)/saola_dps_func_$(1).sdc --max $$@ --min $(HANDOFF_OUT)/saola_dps_$(1)_min.lib

$(HANDOFF_OUT)/saola_dps_$(1)_min.lib: $(HANDOFF_OUT)/saola_dps_$(1)_max.lib
	@test -s $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))

# NETLISTS WITH PHYSICAL CELLS
$(HANDOFF_OUT)/%_physical.v:
	@echo "$*_physical.v from $(HANDOFF_RESULTS_$*)/6_final.odb"
	@HANDOFF_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb HANDOFF_OUT=$@ \
	  openroad -no_splash -exit -threads 1 scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/$*_physical.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$*_physical.log; exit 1; }

# SDC OF EACH MODE AND CORNER
#   $(1) level  $(2) mode  $(3) corner
define handoff_sdc_rule
$(HANDOFF_OUT)/$(1)_$(2)_$(3).sdc:
	@HANDOFF_ODB=$$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$$(HANDOFF_RESULTS_$(1))/6_final.spef \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_CORNER=$(3) SIGNOFF_MODE=$(2) HANDOFF_OUT=$$@ \
	  HANDOFF_LIBS='$$(call handoff_libs,$(1),$(3)) $$(call HANDOFF_VIEW_$(1),$(3))' \
	  openroad -no_splash -exit -threads 1 scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 \
	  || { grep -E '^FAIL|rror' $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log | head -5; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log
endef
$(foreach level,saola_dps dps_tile,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# INTEGRATOR'S LOAD CHECK
# A fresh session for each corner and mode reads the platform's LEF, the OVERLAP
# layer of the hand-off's technology LEF, the block's LEF and Liberty, a
# wrapper of one block and the hand-off SDC. It places a block of the notch's
# size in the notch, compares the Liberty's clock tree paths with the clock
# report of the same corner, and writes the instance's slack at each port.
# The block itself, timed from its netlist and SPEF under the same SDC
# (scripts/handoff_block.tcl) for the model's calibration, is compared with it
# by scripts/handoff_model.py.
# Every session runs, and the target fails if any did.
HANDOFF_CHECK_LEF ?=
HANDOFF_CHECK_LIB ?=
HANDOFF_CHECK_LIB_MIN ?=
# The notch, from the outline of the specification (um): x0 y0 x1 y1
HANDOFF_NOTCH = 200.016 212.22 379.35 391.5
# The model may be optimistic against the block by this much (ps).
HANDOFF_MODEL_TOLERANCE = 1.0
HANDOFF_REPORTS ?= $(abspath build/reports)
HANDOFF_REPORT_CORNER_slow = slow
HANDOFF_REPORT_CORNER_typ  = typical
HANDOFF_REPORT_CORNER_fast = fast
handoff_env = HANDOFF_DESIGN=saola_dps HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) \
  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  HANDOFF_CELL_LEFS='$(wildcard $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)' \
  HANDOFF_LIBS='$(call handoff_libs,saola_dps,$(1))'
#   $(1) log name  $(2) corner  $(3) mode
handoff_check_run = $(call handoff_env,$(2),$(3)) HANDOFF_NOTCH='$(HANDOFF_NOTCH)' \
  HANDOFF_CLOCK_REPORT=$(HANDOFF_REPORTS)/clock_top_func_$(HANDOFF_REPORT_CORNER_$(2)).log \
  HANDOFF_SLACKS=$(HANDOFF_WORK)/model_$(1)_$(2)_$(3).tsv \
  $(if $(HANDOFF_CHECK_LEF),HANDOFF_LEF=$(HANDOFF_CHECK_LEF)) $(if $(HANDOFF_CHECK_LIB),HANDOFF_LIB=$(HANDOFF_CHECK_LIB)) \
  $(if $(HANDOFF_CHECK_LIB_MIN),HANDOFF_LIB_MIN=$(HANDOFF_CHECK_LIB_MIN)) \
  openroad -no_splash -exit -threads 1 scripts/handoff_check.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 || status=1; \
  echo "load check ($(1)) $(2), $(3):"; grep -E '^(PASS|FAIL) |^run time' $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log;
#   $(1) log name  $(2) corner  $(3) mode
handoff_model_run = $(PYTHON) scripts/handoff_model.py --model $(HANDOFF_WORK)/model_$(1)_$(2)_$(3).tsv \
  --block $(HANDOFF_WORK)/block_$(2)_$(3).tsv --label '$(2) $(3)' --tolerance $(HANDOFF_MODEL_TOLERANCE) \
  > $(HANDOFF_LOGS)/model_$(1)_$(2)_$(3).log 2>&1 || status=1; cat $(HANDOFF_LOGS)/model_$(1)_$(2)_$(3).log;

HANDOFF_BLOCK_SLACKS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/block_$(corner)_$(mode).tsv))

.PHONY: handoff-block handoff-check-bad-notch handoff-check-bad-clock handoff-check-bad-model
handoff-block: $(HANDOFF_BLOCK_SLACKS)

#   $(1) corner  $(2) mode
define handoff_block_rule
$(HANDOFF_WORK)/block_$(1)_$(2).tsv: $(HANDOFF_OUT)/saola_dps_$(2)_$(1).sdc
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@$(call handoff_env,$(1),$(2)) HANDOFF_SLACKS=$$@.new \
	  openroad -no_splash -exit -threads 1 scripts/handoff_block.tcl > $(HANDOFF_LOGS)/block_$(1)_$(2).log 2>&1 \
	  || { echo "block timing $(1), $(2):"; grep -E '^(PASS|FAIL) ' $(HANDOFF_LOGS)/block_$(1)_$(2).log; exit 1; }
	@echo "block timing $(1), $(2):"; grep -E '^(PASS|FAIL) |^run time' $(HANDOFF_LOGS)/block_$(1)_$(2).log
	@mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_block_rule,$(corner),$(mode)))))

handoff-check:
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@status=0; $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_check_run,check,$(corner),$(mode)) \
	  $(call handoff_model_run,check,$(corner),$(mode)))) exit $$status

# BAD INPUTS
# Each must make the check fail, on the item it is made for.
# A LEF with one signal pin taken out
HANDOFF_BAD_PIN = step_done

handoff-check-bad: HANDOFF_CHECK_LEF = $(HANDOFF_WORK)/saola_dps_bad.lef
handoff-check-bad:
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	sed '/^  PIN $(HANDOFF_BAD_PIN)$$/,/^  END $(HANDOFF_BAD_PIN)$$/d' $(HANDOFF_OUT)/saola_dps.lef > $(HANDOFF_CHECK_LEF)
	! grep -q 'PIN $(HANDOFF_BAD_PIN)$$' $(HANDOFF_CHECK_LEF)
	@status=0; $(call handoff_check_run,bad,slow,func) \
	if [ $$status -eq 0 ]; then echo "handoff_check passed a LEF without $(HANDOFF_BAD_PIN)"; exit 1; fi
	grep -q '^FAIL pins: .*$(HANDOFF_BAD_PIN)' $(HANDOFF_LOGS)/bad_slow_func.log
	@echo "handoff_check failed on the LEF without $(HANDOFF_BAD_PIN), as it must"

# The LEF of release 1.0: the bounding box obstructed on every layer, the notch
# included, as write_abstract_lef gives it (kept by the slow view session)
handoff-check-bad-notch: HANDOFF_CHECK_LEF = $(HANDOFF_WORK)/saola_dps_stock.lef
handoff-check-bad-notch:
	@test -s $(HANDOFF_CHECK_LEF)
	@status=0; $(call handoff_check_run,bad_notch,slow,func) \
	if [ $$status -eq 0 ]; then echo "handoff_check passed the LEF of release 1.0"; exit 1; fi
	grep -q '^FAIL notch: ' $(HANDOFF_LOGS)/bad_notch_slow_func.log
	@echo "handoff_check failed on the LEF of release 1.0 at the notch, as it must"

# The Liberty of release 1.0: the clock tree paths as write_timing_model gives
# them, ending at the tile clock pins
handoff-check-bad-clock: HANDOFF_CHECK_LIB = $(HANDOFF_WORK)/saola_dps_slow_stock.lib
handoff-check-bad-clock:
	@test -s $(HANDOFF_CHECK_LIB)
	@status=0; $(call handoff_check_run,bad_clock,slow,func) \
	if [ $$status -eq 0 ]; then echo "handoff_check passed the Liberty of release 1.0"; exit 1; fi
	grep -q '^FAIL clock_tree_path: ' $(HANDOFF_LOGS)/bad_clock_slow_func.log
	@echo "handoff_check failed on the Liberty of release 1.0 at the clock tree path, as it must"

# A late model with one arc made faster: step_done's clock-to-output at 80%
HANDOFF_BAD_ARC_PIN = step_done
handoff-check-bad-model: HANDOFF_CHECK_LIB = $(HANDOFF_WORK)/saola_dps_slow_fast_arc.lib
handoff-check-bad-model: HANDOFF_CHECK_LIB_MIN = $(HANDOFF_OUT)/saola_dps_slow_min.lib
handoff-check-bad-model: $(HANDOFF_WORK)/block_slow_func.tsv
	$(PYTHON) scripts/liberty_arc_scale.py --pin $(HANDOFF_BAD_ARC_PIN) --timing-type rising_edge --factor 0.8 \
	  $(HANDOFF_OUT)/saola_dps_slow_max.lib $(HANDOFF_CHECK_LIB)
	@status=0; $(call handoff_check_run,bad_model,slow,func) $(call handoff_model_run,bad_model,slow,func) \
	if [ $$status -eq 0 ]; then echo "the model check passed a model with a faster arc"; exit 1; fi
	grep -q '^FAIL model_accuracy .*$(HANDOFF_BAD_ARC_PIN)' $(HANDOFF_LOGS)/model_bad_model_slow_func.log
	@echo "the model check failed on the model with $(HANDOFF_BAD_ARC_PIN) made faster, as it must"
