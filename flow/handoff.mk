# HAND-OFF VIEWS
# Every view is made again from the final databases that make signoff signs
# off, in a folder emptied first. A missing source stops the target at once.
# The GDS check, the manifest and the load check then each run, and the
# target fails if any did.
HANDOFF_OUT  ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_WORK ?= build/handoff_check
HANDOFF_JOBS ?= 3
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
HANDOFF_SDCS = $(foreach level,saola_dps dps_tile,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-views handoff-check handoff-check-bad

handoff:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	$(PYTHON) scripts/handoff_files.py --top $(SIGNOFF_TOP_RESULTS) --tile $(SIGNOFF_TILE_RESULTS) --out $(HANDOFF_OUT) copy
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@failed=""; \
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_OUT)/saola_dps.gds $(HANDOFF_OUT)/dps_tile.gds \
	  > $(HANDOFF_LOGS)/gds.log 2>&1 || failed="$$failed gds"; \
	cat $(HANDOFF_LOGS)/gds.log; \
	$(PYTHON) scripts/handoff_files.py --top $(SIGNOFF_TOP_RESULTS) --tile $(SIGNOFF_TILE_RESULTS) \
	  --out $(HANDOFF_OUT) manifest || failed="$$failed manifest"; \
	$(MAKE) --no-print-directory handoff-check || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "make handoff failed:$$failed"; exit 1; fi; \
	echo "make handoff: every view written and checked"

handoff-views: $(HANDOFF_NETLISTS) $(HANDOFF_SDCS)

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
# A fresh session for each corner and mode reads the platform's LEF, the
# block's LEF and Liberty, a wrapper of one block and the hand-off SDC. Every
# session runs, and the target fails if any did.
HANDOFF_CHECK_LEF ?=
#   $(1) log name  $(2) corner  $(3) mode
handoff_check_run = HANDOFF_DESIGN=saola_dps HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  HANDOFF_CELL_LEFS='$(wildcard $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)' \
  HANDOFF_LIBS='$(call handoff_libs,saola_dps,$(2))' $(if $(HANDOFF_CHECK_LEF),HANDOFF_LEF=$(HANDOFF_CHECK_LEF)) \
  openroad -no_splash -exit -threads 1 scripts/handoff_check.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 || status=1; \
  echo "load check $(2), $(3):"; grep -E '^(PASS|FAIL) |^run time' $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log;

handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_check_run,check,$(corner),$(mode)))) exit $$status

# The check must fail on a LEF with one signal pin taken out.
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
