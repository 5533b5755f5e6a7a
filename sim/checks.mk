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

# ADD UNIT FORWARD
CADD_FILES := sim/asap7_icg_models.sv rtl/dps_pkg.sv rtl/dps_clock_gate.sv rtl/dps_tile_ctrl.sv \
  rtl/dps_regfile.sv rtl/dps_cmac.sv rtl/dps_cadd.sv rtl/dps_coef_store.sv rtl/dps_neighbor.sv \
  rtl/dps_tile.sv sim/cadd_forward_tb.sv
CADD_FORWARD_B := assign forward_b = r_valid && r_waddr == raddr_b && !b_zero;

.PHONY: cadd-forward cadd-forward-bad

cadd-forward:
	mkdir -p $(SIM_BUILD)/cadd_forward
	cd $(SIM_PROJECT) && iverilog -g2012 -o $(SIM_BUILD)/cadd_forward/tb.vvp $(CADD_FILES)
	vvp -n $(SIM_BUILD)/cadd_forward/tb.vvp > $(SIM_BUILD)/cadd_forward/run.log 2>&1 || true
	cat $(SIM_BUILD)/cadd_forward/run.log
	grep -qx 'CADD FORWARD PASS' $(SIM_BUILD)/cadd_forward/run.log
	! grep -q FAIL $(SIM_BUILD)/cadd_forward/run.log

# The test must fail on an add unit whose operand b forward is tied off.
cadd-forward-bad:
	mkdir -p $(SIM_BUILD)/cadd_forward_bad/rtl
	sed 's/$(CADD_FORWARD_B)/assign forward_b = 1'"'"'b0;/' $(SIM_PROJECT)/rtl/dps_cadd.sv \
	  > $(SIM_BUILD)/cadd_forward_bad/rtl/dps_cadd.sv
	grep -q "assign forward_b = 1'b0;" $(SIM_BUILD)/cadd_forward_bad/rtl/dps_cadd.sv
	cd $(SIM_PROJECT) && iverilog -g2012 -o $(SIM_BUILD)/cadd_forward_bad/tb.vvp \
	  $(patsubst rtl/dps_cadd.sv,$(SIM_BUILD)/cadd_forward_bad/rtl/dps_cadd.sv,$(CADD_FILES))
	vvp -n $(SIM_BUILD)/cadd_forward_bad/tb.vvp > $(SIM_BUILD)/cadd_forward_bad/run.log 2>&1 || true
	if grep -qx 'CADD FORWARD PASS' $(SIM_BUILD)/cadd_forward_bad/run.log; then \
	  echo "cadd_forward passed an add unit without the operand b forward"; exit 1; \
	fi
	grep '^FAIL b forward' $(SIM_BUILD)/cadd_forward_bad/run.log
	@echo "cadd_forward failed on the add unit without the operand b forward, as it must"

# STUCK MAC VALID BIT
# Tile 11's broadcast MAC valid bit stuck at 1 changes no write of the MAC,
# shown in two parts: the operation stream at the MAC, then the MAC itself.
MAC_VALID_DIR := $(SIM_PROJECT)/proofs/mac_valid

.PHONY: mac-valid-proof mac-valid-proof-bad

mac-valid-proof:
	mkdir -p $(SIM_BUILD)/mac_valid
	for task in stream datapath; do \
	  (cd $(MAC_VALID_DIR) && timeout 1200 sby -f -d $(SIM_BUILD)/mac_valid/$$task mac_valid.sby $$task) \
	    > $(SIM_BUILD)/mac_valid/$$task.log 2>&1; \
	  grep -q 'DONE (PASS, rc=0)' $(SIM_BUILD)/mac_valid/$$task.log || { echo "FAIL $$task"; exit 1; }; \
	  echo "PASS $$task"; \
	done

# The stream proof must fail with the valid bit stuck at 0, and the MAC proof
# must fail when a sum may skip a cycle.
mac-valid-proof-bad:
	mkdir -p $(SIM_BUILD)/mac_valid
	for task in stream_stuck_low datapath_gap; do \
	  (cd $(MAC_VALID_DIR) && timeout 1200 sby -f -d $(SIM_BUILD)/mac_valid/$$task mac_valid.sby $$task) \
	    > $(SIM_BUILD)/mac_valid/$$task.log 2>&1; \
	  grep -q 'DONE (FAIL, rc=0)' $(SIM_BUILD)/mac_valid/$$task.log || { echo "$$task did not fail"; exit 1; }; \
	  grep 'summary:   failed assertion' $(SIM_BUILD)/mac_valid/$$task.log; \
	done
	@echo "both proofs failed on their bad inputs, as they must"
