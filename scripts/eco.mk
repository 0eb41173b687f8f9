# Functional ECO of release 1.1 on release 1.0's final database
#
# The patch in eco/ is applied to a copy of the RTL, model, cases and bench, the copy is
# synthesised on its own, and flow/eco_functional.py copies the changed logic into the routed
# database. Release 1.0's files stay as they are, so make still rebuilds its database.

ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/$(ECO_NAME).patch
ECO_CHANGES = eco/$(ECO_NAME).changes
ECO_TREE = design.json rtl tb model tests
ECO_TREE_FILES = $(shell find $(ECO_TREE) -type f -not -path '*/__pycache__/*' | sort)
ECO_START = $(BUILD_DIR)/final/$(DESIGN).odb
OPENROAD_PYTHON = openroad -python -exit -no_init
export ECO_DIR

.PHONY: eco-src eco-synth eco-layout eco-gds eco-signoff-function

# Patched copy, and its design description with paths from the project root
$(ECO_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_TREE_FILES) scripts/eco_design.py)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py --src $(ECO_SRC) --out $@

eco-src: $(ECO_DIR)/design.json

# Synthesis of the patched RTL with the release's script and settings
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

$(ECO_DIR)/synth/inputs.sha256: $(ECO_DIR)/design.json FORCE
	$(call stamp,$(wildcard $(ECO_SRC)/rtl/*.sv) flow/synth.tcl flow/synth_db.tcl flow/common.tcl $(SLOW_LIB) $(MACRO_SLOW_LIB),$(call settings_of,Synthesis))

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/synth/inputs.sha256
	$(call run,RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl,yosys)
	@cat $(@D)/cells.txt

eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

# Cones, placement, routing, antennas and fillers on release 1.0's final database, one database
# a step under $(ECO_DIR)
$(ECO_DIR)/eco/inputs.sha256: $(BUILD_DIR)/final/$(DESIGN).gds $(ECO_DIR)/synth/$(DESIGN).v FORCE
	$(call stamp,$(ECO_START) $(ECO_DIR)/synth/$(DESIGN).v $(ECO_CHANGES) flow/eco_functional.py flow/common.tcl constraints/common.tcl $(SDC_FUNC),$(call settings_of,ECO) $(call settings_of,Routing))

$(ECO_DIR)/eco/$(DESIGN).odb: $(ECO_DIR)/eco/inputs.sha256
	$(call run,ECO_START_ODB=$(ECO_START) ECO_NETLIST=$(ECO_DIR)/synth/$(DESIGN).v ECO_CHANGES=$(ECO_CHANGES) ECO_PREFIX=$(ECO_NAME) $(OPENROAD_PYTHON) flow/eco_functional.py,eco)
	@cat $(@D)/eco.txt

eco-layout: $(ECO_DIR)/eco/$(DESIGN).odb

# Parasitics and slack in a session of their own, then the final database and GDS
$(ECO_DIR)/extract/timing.txt: $(ECO_DIR)/eco/$(DESIGN).odb flow/eco_functional_extract.tcl flow/extract.tcl flow/slack.tcl
	@mkdir -p $(@D)
	$(call run,BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/eco_functional_extract.tcl,extract)
	@cat $@

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/extract/timing.txt flow/final.tcl flow/gds.py
	@mkdir -p $(@D)
	$(call run,BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/final.tcl,final)
	$(call run,$(PYTHON_EXE) flow/gds.py,gds)

eco-gds: $(ECO_DIR)/final/$(DESIGN).gds

# What CI runs on the patched copy: its model tests, the freshness of its cases, and sign-off's
# lock, design and bench checks of its configuration
eco-signoff-function: $(ECO_DIR)/design.json
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py
	$(PYTHON) $(ECO_SRC)/tests/test_cases_fresh.py
	signoff run signoff/difrx_$(ECO_NAME).toml --only lock,design,bench --out build/signoff/$(ECO_NAME)-function

# ---------------------------------------------------------------------------
# The project's own checks on the ECO's copy and layout

ECO_CHECKS = build/checks/$(ECO_NAME)
ECO_FINAL = $(ECO_DIR)/final/$(DESIGN).odb
ECO_BENCH_MODELS = $(LATENCY_BAD_MODELS)
ECO_OWN_CHECKS = eco-tests-release eco-fourstate eco-loop-held-bad eco-scan-sim eco-clock-report eco-reset-report
.PHONY: $(ECO_OWN_CHECKS)

# The ECO's reason: the patched tests and bench on release 1.0's design files and model must
# fail, and only by outputs that change between edges
ECO_RELEASE = $(ECO_CHECKS)/release
ECO_DESIGN_FILES = rtl/difrx.sv rtl/difrx_port.sv rtl/difrx_farrow.sv model/difrx_model.py

eco-tests-release: $(ECO_DIR)/design.json
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)
	cp -r $(ECO_SRC)/. $(ECO_RELEASE)/src
	for file in $(ECO_DESIGN_FILES); do cp $$file $(ECO_RELEASE)/src/$$file; done
	cd $(ECO_RELEASE)/src && $(PYTHON) tests/gen_cases.py --out tests/cases > ../cases.log 2>&1 || { tail -5 ../cases.log; exit 1; }
	$(MAKE) --no-print-directory -C $(ECO_RELEASE)/src -f tests/tests.mk bench BENCH_BUILD=../bench \
	  > $(ECO_RELEASE)/bench.log 2>&1 || true
	@cat $(ECO_RELEASE)/bench.log
	@if grep -q '^bench failed:' $(ECO_RELEASE)/bench.log && grep -q 'stall_threshold .*BENCH FAIL' $(ECO_RELEASE)/bench.log \
	    && ! grep -h '^MISMATCH' $(ECO_RELEASE)/bench/*.log | grep -v 'outputs changed at' | grep -q .; then \
	  grep -h -m1 '^MISMATCH' $(ECO_RELEASE)/bench/stall_threshold.log; \
	  echo "release 1.0 fails the ECO's tests, each time by an output that changes between edges"; \
	else \
	  echo "release 1.0 did not fail the ECO's tests as expected"; exit 1; \
	fi

# Four-state reset simulation of the patched RTL
eco-fourstate: $(ECO_DIR)/design.json
	$(PYTHON) scripts/fourstate_sim.py --out $(ECO_CHECKS)/fourstate $(foreach file,$(RTL_FILES),--replace $(file)=$(ECO_SRC)/$(file))

# The loop-state assertion of the patched RTL must stop a run whose loop updates while its port is
# stalled
ECO_LOOP_BAD = $(ECO_CHECKS)/loop_held_bad
ECO_LOOP_RUN ?= stopstart

eco-loop-held-bad: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_LOOP_BAD)
	sed 's/arrival_moved\[decide_stream\[1\]\] & ~stalled\[decide_stream\[1\]\];$$/(arrival_moved[decide_stream[1]] | stalled[decide_stream[1]]);/' \
	  $(ECO_SRC)/rtl/difrx_recovery.sv > $(ECO_LOOP_BAD)/difrx_recovery.sv
	@if cmp -s $(ECO_SRC)/rtl/difrx_recovery.sv $(ECO_LOOP_BAD)/difrx_recovery.sv; then echo "loop_go condition not found"; exit 1; fi
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module difrx_tb --Mdir $(ECO_LOOP_BAD)/obj -o difrx_tb \
	  $(ECO_BENCH_MODELS) $(subst $(ECO_SRC)/rtl/difrx_recovery.sv,$(ECO_LOOP_BAD)/difrx_recovery.sv,$(ECO_RTL)) \
	  $(ECO_SRC)/tb/difrx_tb.sv > $(ECO_LOOP_BAD)/build.log 2>&1 || { tail -20 $(ECO_LOOP_BAD)/build.log; exit 1; }
	@status=0; \
	$(ECO_LOOP_BAD)/obj/difrx_tb +test=$(ECO_LOOP_RUN) +cases=$(ECO_SRC)/tests/cases +period_ns=9.708 \
	  > $(ECO_LOOP_BAD)/$(ECO_LOOP_RUN).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Assertion failed.*loop state' $(ECO_LOOP_BAD)/$(ECO_LOOP_RUN).log; then \
	  grep -m1 'Assertion failed' $(ECO_LOOP_BAD)/$(ECO_LOOP_RUN).log; \
	  echo "the loop-state assertion stopped the loop update of a stalled port, as it must"; \
	else \
	  tail -5 $(ECO_LOOP_BAD)/$(ECO_LOOP_RUN).log; echo "the loop updated while its port was stalled and no assertion failed"; exit 1; \
	fi

# Scan shift through the chains of the ECO's final netlist, which the ECO leaves as they were
eco-scan-sim: eco-gds
	$(PYTHON) scripts/scan_shift_sim.py --odb $(ECO_FINAL) --chains $(BUILD_DIR)/place/scan_chains.txt \
	  --out $(ECO_CHECKS)/scan

eco-clock-report: eco-gds
	CLOCK_STAGE=$(ECO_NAME) CLOCK_ODB=$(ECO_FINAL) CLOCK_OUT=build/clockchecks/clock_$(ECO_NAME) \
	  $(CLOCK_OPENROAD) scripts/clock_tree_report.tcl

eco-reset-report: eco-gds
	RESET_STAGE=$(ECO_NAME) RESET_ODB=$(ECO_FINAL) RESET_OUT=build/clockchecks/reset_$(ECO_NAME) \
	  $(CLOCK_OPENROAD) scripts/reset_timing_report.tcl

# Layout picture of the ECO's final database, with the cells the ECO added marked
eco-picture: $(ECO_DIR)/final/$(DESIGN).gds
	klayout -zz -rd def=$(ECO_DIR)/final/$(DESIGN).def -rd lefs=$(LEFS) -rd marks=$(ECO_DIR)/place/added.txt \
	  -rd png=runs/difrx_$(ECO_NAME).png -rd width=1000 -r scripts/layout_picture.py
