# PATCHED COPY
# Release 1.1 changes the RTL and the testbench by patch. rtl/ and tb/ stay as
# release 1.0.1 left them, so the base still builds from them, and the patches
# are applied to a copy under build/eco/src.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_TB := $(ECO_SRC)/tb/saola_dps_tb.sv

.PHONY: eco-copy FORCE

eco-copy: $(ECO_SRC)/copy.md5

# The copy is made again only when a source or a patch changes in content.
$(ECO_SRC)/copy.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_TB) ]; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    if [ -s $$patch ]; then patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; fi; \
	  done && mv $@.new $@ && echo "patched copy made in $(ECO_SRC)"; \
	fi

$(ECO_RTL) $(ECO_TB): $(ECO_SRC)/copy.md5

# TESTBENCH OF THE PATCHED COPY
# The runs come from eco/design.json and the extra bench of the ECO's
# sign-off configuration, as sign-off reads them. RUNS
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
	@{ $(PYTHON) -c "import json; print('\n'.join(json.load(open('eco/design.json'))['bench']['plusargs']))"; \
	  $(PYTHON) -c "import tomllib; print('\n'.join(tomllib.load(open('signoff/saola_dps_sat.toml', 'rb'))['extra_bench'][0]['plusargs']))"; } | { \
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

# SYNTHESIS OF THE PATCHED COPY
# With the base's settings, into the variant sat of the top's work folder.
TOP_SAT_RESULTS = $(TOP_WORK)/results/asap7/saola_dps/sat
TOP_SAT_ORFS = $(TOP_ORFS) FLOW_VARIANT=sat
TOP_SAT_SYNTH_INPUTS = flow/top.mk $(TOP_CONFIG) $(ECO_RTL) $(TOP_SDC) $(TOP_TILE_FILES)

.PHONY: sat-synth

sat-synth: $(TOP_SAT_RESULTS)/1_2_yosys.v

$(eval $(call top_checksums,sat_synth,$(TOP_SAT_SYNTH_INPUTS)))

$(TOP_SAT_RESULTS)/1_2_yosys.v: $(TOP_WORK)/sat_synth.md5
	$(TOP_SAT_ORFS) 'VERILOG_FILES=$(abspath $(ECO_RTL))' do-yosys-canonicalize do-yosys

# ECO ON THE ROUTED TOP OF RELEASE 1.0.1
# The ECO's logic is mapped on its own and put into the final top of the
# base's ECO variant, which is only read. Like the base's ECO, base files are
# checked by hand and never named as prerequisites.
SAT_ECO_BASE = $(abspath $(TOP_ECO_RESULTS))
SAT_ECO_CORES ?= 8
TOP_SAT_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=sat NUM_CORES=$(SAT_ECO_CORES) \
  PRE_FINAL_REPORT_TCL=$(abspath flow/scripts/top_final.tcl)
SAT_ECO_BASE_FILES = $(addprefix $(SAT_ECO_BASE)/,6_final.odb 6_final.sdc 6_final.spef)
SAT_ECO_LOGIC_INPUTS = flow/scripts/sat_eco_logic.v flow/scripts/sat_eco_synth.tcl flow/scripts/sat_eco_cells.py
SAT_ECO_INPUTS = $(TOP_CONFIG) $(TOP_SDC) $(SAT_ECO_BASE_FILES) $(TOP_TILE_FILES) $(TOP_TILE_VIEWS)/6_final.gds \
  $(TOP_SAT_RESULTS)/sat_eco_cells.tcl $(addprefix flow/scripts/,sat_eco.tcl sat_eco_route.tcl sat_eco_check.tcl top_eco_extract.tcl top_layer_rc.tcl top_grt.tcl)

.PHONY: sat-eco sat-eco-logic

sat-eco-logic: $(TOP_SAT_RESULTS)/sat_eco_cells.tcl
sat-eco: $(TOP_SAT_RESULTS)/6_final.gds

$(eval $(call top_checksums,sat_eco_logic,$(SAT_ECO_LOGIC_INPUTS)))

$(TOP_SAT_RESULTS)/sat_eco_cells.tcl: $(TOP_WORK)/sat_eco_logic.md5
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  SAT_ECO_LOGIC=flow/scripts/sat_eco_logic.v SAT_ECO_JSON=$(@D)/sat_eco.json SAT_ECO_NETLIST=$(@D)/sat_eco.v \
	  yosys -q -l $(@D)/sat_eco_logic.log -c flow/scripts/sat_eco_synth.tcl > /dev/null
	python3 flow/scripts/sat_eco_cells.py $(@D)/sat_eco.json $@

$(TOP_WORK)/sat_eco.md5: FORCE
	@for file in $(SAT_ECO_BASE_FILES); do \
	  if [ ! -f $$file ]; then echo "No $$file: make top-eco first."; exit 1; fi; \
	done
	@md5sum $(SAT_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "saola_dps sat_eco inputs changed"; fi

$(TOP_WORK)/sat_eco.md5: $(TOP_SAT_RESULTS)/sat_eco_cells.tcl

# The final stage reads the routed SDC, which the ECO leaves as it was.
$(TOP_SAT_RESULTS)/5_route.odb: $(TOP_WORK)/sat_eco.md5
	rm -f $@
	mkdir -p $(@D)
	cp $(SAT_ECO_BASE)/6_final.sdc $(@D)/5_route.sdc
	$(TOP_SAT_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/sat_eco.tcl) RUN_LOG_NAME_STEM=5_sat_eco \
	  SAT_ECO_BASE=$(SAT_ECO_BASE) SAT_ECO_CELLS=$(abspath $(TOP_SAT_RESULTS)/sat_eco_cells.tcl)

$(eval $(call top_checksums,sat_final,$(TOP_SAT_RESULTS)/5_route.odb scripts/gds_nodate.py))

$(TOP_SAT_RESULTS)/6_final.gds: $(TOP_WORK)/sat_final.md5
	$(TOP_SAT_ECO_ORFS) do-finish do-gds
	python3 scripts/gds_nodate.py $@

# FOUR-STATE RESET OF THE PATCHED COPY
.PHONY: sat-xreset

sat-xreset: eco-copy
	$(PYTHON) scripts/xreset.py --build build/sim/xreset_sat --files $(ECO_RTL)

# FUNCTION SIGN-OFF OF THE PATCHED COPY
.PHONY: sat-function sat-mutants

sat-function: eco-copy
	signoff run signoff/saola_dps_sat.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/fn_saola_dps_sat

sat-mutants: eco-copy
	signoff run signoff/saola_dps_sat.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_saola_dps_sat

# SLACK OF THE PATHS THAT THE CHANGE LEAVES
# Compares the endpoint slacks of the ECO's sign-off run with those of the
# release's run, leaving out endpoints on the nets whose pins the ECO changed.
UNTOUCHED_BASE_RUN ?= build/signoff/saola_dps_release
UNTOUCHED_ECO_RUN  ?= build/signoff/saola_dps_sat
UNTOUCHED_DIR = build/untouched
untouched_run = $(PYTHON) scripts/untouched_slack.py --kind $(1) \
  --base-slacks $(UNTOUCHED_BASE_RUN)/timing/func/$(2)/sta.tsv --eco-slacks $(UNTOUCHED_ECO_RUN)/timing/func/$(2)/sta.tsv \
  --base-pins $(UNTOUCHED_DIR)/base_pins.tsv --eco-pins $(3) --eco-report $(UNTOUCHED_ECO_RUN)/timing/func/$(2)/$(1).rpt

.PHONY: untouched-slack untouched-slack-bad

$(UNTOUCHED_DIR)/base_pins.tsv: $(TOP_ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	NET_PINS_ODB=$< NET_PINS_OUT=$@ openroad -no_splash -threads 1 -exit scripts/net_pins.tcl > $(@D)/base_pins.log 2>&1

$(UNTOUCHED_DIR)/eco_pins.tsv: $(TOP_SAT_RESULTS)/6_final.odb
	mkdir -p $(@D)
	NET_PINS_ODB=$< NET_PINS_OUT=$@ openroad -no_splash -threads 1 -exit scripts/net_pins.tcl > $(@D)/eco_pins.log 2>&1

untouched-slack: $(UNTOUCHED_DIR)/base_pins.tsv $(UNTOUCHED_DIR)/eco_pins.tsv
	@status=0; \
	$(call untouched_run,setup,SS,$(UNTOUCHED_DIR)/eco_pins.tsv) || status=1; \
	$(call untouched_run,hold,FF,$(UNTOUCHED_DIR)/eco_pins.tsv) || status=1; \
	exit $$status

# A pins file cut short in a line must stop the comparison.
untouched-slack-bad: $(UNTOUCHED_DIR)/base_pins.tsv $(UNTOUCHED_DIR)/eco_pins.tsv
	head -c 200000 $(UNTOUCHED_DIR)/eco_pins.tsv | sed '$$s/\t.*//' > $(UNTOUCHED_DIR)/eco_pins_bad.tsv
	@if $(call untouched_run,hold,FF,$(UNTOUCHED_DIR)/eco_pins_bad.tsv); then \
	  echo "untouched_slack passed on a cut pins file"; exit 1; \
	else echo "untouched_slack failed on a cut pins file, as it must"; fi
