TOP_CHECK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

TOP_WORK ?= build/flow/saola_dps
TOP_RESULTS ?= $(TOP_WORK)/results/asap7/saola_dps/base
TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_CHECK_LOGS ?= $(TOP_WORK)/logs/asap7/saola_dps/base
TOP_CHECK_SCRIPT = $(TOP_CHECK_PROJECT)/scripts/check_top_floorplan.tcl

# OWN CHECKS OF THE PLACED TOP
.PHONY: top-floorplan-check top-floorplan-check-bad

top-floorplan-check: $(TOP_CHECK_ODB)
	@mkdir -p $(TOP_CHECK_LOGS)
	CHECK_ODB=$(TOP_CHECK_ODB) openroad -no_splash -threads 1 -log $(TOP_CHECK_LOGS)/3_check_top_floorplan.log \
	  -exit $(TOP_CHECK_SCRIPT)

# The floorplan check must fail on a top whose tile 2 leaves a plain channel over 12 um wide.
top-floorplan-check-bad: $(TOP_CHECK_ODB)
	@mkdir -p $(TOP_CHECK_LOGS)
	GOOD_ODB=$(TOP_CHECK_ODB) BAD_ODB=$(TOP_WORK)/bad_top_tile.odb \
	  openroad -no_splash -threads 1 -exit $(TOP_CHECK_PROJECT)/tests/cases/bad_top_tile.tcl > $(TOP_CHECK_LOGS)/bad_top_tile.log 2>&1
	if CHECK_ODB=$(TOP_WORK)/bad_top_tile.odb openroad -no_splash -threads 1 -exit $(TOP_CHECK_SCRIPT) \
	  > $(TOP_CHECK_LOGS)/3_check_top_floorplan_bad.log 2>&1; then \
	  echo "check_top_floorplan passed a top with tile 2 out of its slot"; exit 1; \
	fi
	grep -q '^FAIL channel_columns_2_3' $(TOP_CHECK_LOGS)/3_check_top_floorplan_bad.log
	@echo "check_top_floorplan failed on the top with tile 2 out of its slot, as it must"
