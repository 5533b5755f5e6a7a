SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 3

.PHONY: all test ci signoff signoff-levels signoff-own cases model-test signoff-function signoff-coverage signoff-mutants signoff-early \
  signoff-early-tile signoff-early-top tile-checks

all: test

# MODEL AND CASES
include model/model.mk

# TESTBENCH
include tb/bench.mk
include sim/checks.mk

# PHYSICAL FLOW
include flow/flow.mk
include flow/tile_eco.mk
include flow/top.mk
include flow/top_eco.mk
include flow/top_checks.mk
include flow/handoff.mk
include scripts/reports.mk

# FUNCTION SIGN-OFF
signoff-function:
	signoff run signoff/dps_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fn_dps_tile
	signoff run signoff/saola_dps.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fn_saola_dps

signoff-coverage:
	signoff run signoff/saola_dps.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage_saola_dps
	signoff run signoff/dps_tile.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage_dps_tile

signoff-mutants:
	signoff run signoff/saola_dps.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_saola_dps

# EARLY SIGN-OFF
# The tile on its placed database, the top on its synthesized netlist.
signoff-early: signoff-early-tile signoff-early-top

signoff-early-tile: tile-place
	signoff run signoff/dps_tile.toml --early build/flow/dps_tile/results/asap7/dps_tile/base/3_place.odb \
	  -j $(SIGNOFF_JOBS) --out build/signoff/early_dps_tile

signoff-early-top: top-synth
	signoff run signoff/saola_dps.toml --early $(TOP_RESULTS)/1_2_yosys.v -D tile=$(TOP_TILE_VIEWS) \
	  -j $(SIGNOFF_JOBS) --out build/signoff/early_saola_dps

# OWN CHECKS OF THE PLACED TILE
tile-checks: tile-count tile-count-bad tile-place-check tile-floorplan-check tile-floorplan-check-bad

# OWN CHECKS OF THE PLACED TOP
.PHONY: top-checks
top-checks: top-floorplan-check top-floorplan-check-bad

# CI
test: model-test signoff-function

ci: model-test signoff-function signoff-coverage signoff-mutants cadd-forward cadd-forward-bad mac-valid-proof mac-valid-proof-bad \
  tile-checks tile-abstract-place signoff-early top-checks

# WHOLE SIGN-OFF
# Outside CI. Every level is built to GDS, then the sign-off command runs on the
# tile and on the top, and then the project's own checks. Each part runs even
# when one before it fails, and the target fails if any did. The tile's views
# are built here, since the top is built on them; the top's views are written
# by make handoff from the signed-off databases.
SIGNOFF_FULL_JOBS ?= 12
# The tile is signed off on its ECO result and the top on the ECO result of
# its routed database, and the top integrates the tile's ECO views.
SIGNOFF_TILE_RESULTS = build/flow/dps_tile/results/asap7/dps_tile/eco
SIGNOFF_TOP_RESULTS = build/flow/saola_dps/results/asap7/saola_dps/eco
SIGNOFF_TOP_CONFIG = signoff/saola_dps.toml
# SIGNOFF_TOP_ARGS=--record renews the top's figures in runs/signoff.csv.
SIGNOFF_TOP_ARGS ?=
SIGNOFF_OWN = cell-count cell-count-bad clock-report clock-report-bad flat-timing flat-timing-bad \
  tile-floorplan-check tile-floorplan-check-bad top-floorplan-check top-floorplan-check-bad \
  xreset xreset-bad scan-shift-tile scan-shift-top scan-shift-bad scan-en-timing scan-en-timing-bad

signoff-levels: tile-abstract tile-eco
	$(MAKE) top-final
	$(MAKE) top-eco

# The tile's sign-off run needs nothing of the top, so it runs beside the top's
# build on threads of its own. The top's run reads the tile's passing report, so
# it waits for it. The project's own checks run beside the top's run.
SIGNOFF_TILE_JOBS ?= 5

signoff: tile-abstract tile-eco
	@mkdir -p build/logs
	@rm -f build/logs/signoff_own.failed
	@echo "$$(date +%T) dps_tile sign-off starts beside the top's build"
	@( signoff run signoff/dps_tile.toml -j $(SIGNOFF_TILE_JOBS) --out build/signoff/dps_tile \
	    > build/logs/signoff_dps_tile.log 2>&1 ) & \
	tile=$$!; \
	failed=""; \
	$(MAKE) top-final && $(MAKE) top-eco || failed="$$failed levels"; \
	echo "$$(date +%T) top built"; \
	wait $$tile || failed="$$failed dps_tile"; \
	tail -n 3 build/logs/signoff_dps_tile.log; \
	echo "$$(date +%T) dps_tile sign-off done"; \
	case "$$failed" in *levels*) echo "make signoff failed:$$failed"; exit 1;; esac; \
	echo "$$(date +%T) sign-off run of the top and own checks start"; \
	( for check in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$check TOP_CHECK_ODB=$(SIGNOFF_TOP_RESULTS)/6_final.odb \
	      REPORT_TOP_RESULTS=$(abspath $(SIGNOFF_TOP_RESULTS)) \
	      SCAN_TILE_ODB=$(abspath $(SIGNOFF_TILE_RESULTS))/6_final.odb SCAN_TOP_ODB=$(abspath $(SIGNOFF_TOP_RESULTS))/6_final.odb \
	      || echo $$check >> build/logs/signoff_own.failed; \
	    echo "$$(date +%T) $$check done"; \
	  done ) > build/logs/signoff_own.log 2>&1 & \
	own=$$!; \
	signoff run $(SIGNOFF_TOP_CONFIG) $(SIGNOFF_TOP_ARGS) -j $(SIGNOFF_FULL_JOBS) --out build/signoff/saola_dps || failed="$$failed saola_dps"; \
	echo "$$(date +%T) saola_dps sign-off done"; \
	wait $$own; \
	grep -E '^(PASS|FAIL) |as it must|passed,|^[0-9:]+ ' build/logs/signoff_own.log; \
	if [ -f build/logs/signoff_own.failed ]; then failed="$$failed $$(tr '\n' ' ' < build/logs/signoff_own.failed)"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"
