# TESTBENCH
# The runs and the clk period come from design.json, as sign-off reads them.
PYTHON ?= python3
VERILATOR ?= verilator
BENCH_DIR := build/bench
BENCH_JOBS ?= 3
BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := sim/asap7_icg_models.sv $(BENCH_RTL) sim/crossing_probe.sv tb/saola_dps_tb.sv
BENCH_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: bench

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) design.json
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps --threads 1 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module saola_dps_tb \
	  --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vsaola_dps_tb.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(BENCH_DIR)/compile.log 2>&1

bench: $(BENCH_DIR)/obj/bench
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | { \
	  passed=0; failed=0; seconds=0; \
	  while read -r run; do \
	    name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    $(BENCH_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	    cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    seconds=$$(awk "BEGIN { print $$seconds + $${cpu:-0} }"); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	    fi; \
	    printf '%-24s %-60s %6s s\n' "$$name" "$$verdict" "$${cpu:-?}"; \
	  done; \
	  echo "bench time $$seconds s"; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0; \
	}

# RANDOM SYNCHRONIZER DELAY
# The same bench on a build whose synchronizers resolve a change one cycle late
# at random, for the reset and crossing runs.
SYNC_DIR := build/bench_sync
SYNC_FILES := sim/asap7_icg_models.sv $(filter-out rtl/dps_sync.sv,$(BENCH_RTL)) sim/dps_sync_random.sv sim/crossing_probe.sv tb/saola_dps_tb.sv
SYNC_RUNS := reset_core reset_ring reset_both replay race overflow reset_pointer_race

.PHONY: bench-sync

$(SYNC_DIR)/obj/bench: $(SYNC_FILES) design.json
	mkdir -p $(SYNC_DIR)
	$(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps --threads 1 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module saola_dps_tb \
	  --Mdir $(SYNC_DIR)/obj -o bench $(SYNC_FILES) > $(SYNC_DIR)/verilator.log 2>&1
	$(MAKE) -s -C $(SYNC_DIR)/obj -f Vsaola_dps_tb.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(SYNC_DIR)/compile.log 2>&1

bench-sync: $(SYNC_DIR)/obj/bench
	@passed=0; failed=0; \
	for run in $(SYNC_RUNS); do \
	  for seed in 1 2 3; do \
	    log=$(SYNC_DIR)/$$run.$$seed.log; \
	    $(SYNC_DIR)/obj/bench +verilator+seed+$$seed +test=$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	    fi; \
	    printf '%-12s seed %s  %s\n' "$$run" "$$seed" "$$verdict"; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
