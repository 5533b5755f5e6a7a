# PATCHED COPY
# Release 1.1 changes the RTL and the testbench by patch. rtl/ and tb/ stay as
# release 1.0.1 left them, so the base still builds from them, and the patches
# are applied to a copy under build/eco/src.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

.PHONY: eco-copy

eco-copy:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; fi; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

# TESTBENCH OF THE PATCHED COPY
# The runs come from eco/design.json, as the ECO's sign-off reads them. RUNS
# picks some of them by name (RUNS="sat_harmonic hold_sequence").
ECO_BENCH_DIR := build/eco/bench
ECO_BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
ECO_BENCH_TB = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")

.PHONY: eco-bench

eco-bench: eco-copy
	mkdir -p $(ECO_BENCH_DIR)
	$(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps --threads 1 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module saola_dps_tb \
	  --Mdir $(ECO_BENCH_DIR)/obj -o bench sim/asap7_icg_models.sv $(ECO_BENCH_RTL) $(ECO_BENCH_TB) > $(ECO_BENCH_DIR)/verilator.log 2>&1
	$(MAKE) -s -C $(ECO_BENCH_DIR)/obj -f Vsaola_dps_tb.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(ECO_BENCH_DIR)/compile.log 2>&1
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('eco/design.json'))['bench']['plusargs']))" | { \
	  passed=0; failed=0; \
	  while read -r run; do \
	    name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	    test=$$(echo "$$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	    if [ -n "$(RUNS)" ] && ! echo " $(RUNS) " | grep -q " $$test "; then continue; fi; \
	    log=$(ECO_BENCH_DIR)/$$name.log; \
	    $(ECO_BENCH_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	    fi; \
	    printf '%-24s %s\n' "$$name" "$$verdict"; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0; \
	}
