SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
SIM_BUILD ?= $(SIM_PROJECT)/build/sim
SIM_THREADS ?= 2

# Databases the scan shift reads. The final databases replace the placed ones
# once the flow reaches them.
SCAN_TILE_ODB ?= $(SIM_PROJECT)/build/flow/dps_tile/results/asap7/dps_tile/base/3_place.odb
SCAN_TOP_ODB ?= $(SIM_PROJECT)/build/flow/saola_dps/results/asap7/saola_dps/base/3_place.odb

.PHONY: xreset xreset-bad scan-shift-tile scan-shift-top scan-shift-bad

# FOUR-STATE RESET
xreset:
	$(PYTHON) $(SIM_PROJECT)/scripts/xreset.py --build $(SIM_BUILD)/xreset

# The check must fail on RTL whose source buffer count has no reset.
xreset-bad:
	mkdir -p $(SIM_BUILD)/xreset_bad
	files=$$($(PYTHON) $(SIM_PROJECT)/tests/cases/xreset_no_reset.py $(SIM_BUILD)/xreset_bad/rtl) || exit 1; \
	if $(PYTHON) $(SIM_PROJECT)/scripts/xreset.py --build $(SIM_BUILD)/xreset_bad --files $$files \
	  > $(SIM_BUILD)/xreset_bad/check.log 2>&1; then \
	  echo "xreset passed RTL without the source buffer count reset"; exit 1; \
	fi
	grep '^FAIL src_ready:' $(SIM_BUILD)/xreset_bad/check.log
	@echo "xreset failed on the RTL without the count reset, as it must"

# SCAN SHIFT
scan-shift-tile:
	$(PYTHON) $(SIM_PROJECT)/scripts/scan_shift.py --level tile --tile-odb $(SCAN_TILE_ODB) \
	  --build $(SIM_BUILD)/scan_tile --threads $(SIM_THREADS)

scan-shift-top:
	$(PYTHON) $(SIM_PROJECT)/scripts/scan_shift.py --level top --tile-odb $(SCAN_TILE_ODB) \
	  --top-odb $(SCAN_TOP_ODB) --build $(SIM_BUILD)/scan_top --threads $(SIM_THREADS)

# The check must fail on a tile whose chain 2 is open at its 100th flop.
scan-shift-bad:
	mkdir -p $(SIM_BUILD)/scan_bad
	GOOD_ODB=$(SCAN_TILE_ODB) BAD_ODB=$(SIM_BUILD)/scan_bad/broken_chain.odb \
	  openroad -no_splash -exit $(SIM_PROJECT)/tests/cases/scan_broken_chain.tcl \
	  > $(SIM_BUILD)/scan_bad/broken_chain.log 2>&1
	if $(PYTHON) $(SIM_PROJECT)/scripts/scan_shift.py --level tile --tile-odb $(SIM_BUILD)/scan_bad/broken_chain.odb \
	  --build $(SIM_BUILD)/scan_bad --threads $(SIM_THREADS) > $(SIM_BUILD)/scan_bad/check.log 2>&1; then \
	  echo "scan_shift passed a tile with chain 2 open"; exit 1; \
	fi
	grep '^FAIL chain2:' $(SIM_BUILD)/scan_bad/check.log
	@echo "scan_shift failed on the tile with chain 2 open, as it must"
