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
$(ECO_DIR)/extract/inputs.sha256: $(ECO_DIR)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< flow/eco_functional_extract.tcl flow/extract.tcl flow/slack.tcl flow/common.tcl constraints/common.tcl $(SDC_FUNC))

$(ECO_DIR)/extract/timing.txt: $(ECO_DIR)/extract/inputs.sha256
	$(call run,BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/eco_functional_extract.tcl,extract)
	@cat $@

$(ECO_DIR)/final/inputs.sha256: $(ECO_DIR)/extract/timing.txt FORCE
	$(call stamp,$(ECO_DIR)/eco/$(DESIGN).odb flow/final.tcl flow/gds.py flow/common.tcl)

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/final/inputs.sha256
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
	$(PYTHON) scripts/fourstate_sim.py --out $(ECO_CHECKS)/fourstate --strip-concurrent \
	  $(foreach file,$(RTL_FILES),--replace $(file)=$(ECO_SRC)/$(file))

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

# Stop and restart record of release 1.1 from the patched copy's stopstart and stall_threshold runs.
# The bench is built with --coverage-user, so that the covers in difrx_recovery print each stream's
# integrator and ratio at both ends of every hold window. The record quotes the gate-level result
# of the ECO's sign-off run (STOPSTART_SIGNOFF, default build/signoff/eco1, with SIGNOFF_RUN and
# SIGNOFF_COMMIT) and is not written without it; eco-stopstart-check runs every other check of the
# record and writes nothing.
ECO_RECORD_DIR = $(ECO_DIR)/record
ECO_RECORD_RUNS = stopstart stall_threshold
ECO_RECORD_SOURCE = --source $(ECO_SRC) --patch $(ECO_PATCH) --rtl-loop
ECO_RECORD_LOGS = $(foreach run,$(ECO_RECORD_RUNS),--run $(run)=$(ECO_RECORD_DIR)/$(run).log)
ECO_RECORD_SIGNOFF = --signoff $(or $(STOPSTART_SIGNOFF),build/signoff/$(ECO_NAME)) $(STOPSTART_SIGNOFF_ARGS)
.PHONY: eco-stopstart-runs eco-stopstart-check eco-stopstart-record eco-stopstart-record-bad

$(ECO_RECORD_DIR)/obj/difrx_tb: $(ECO_DIR)/design.json $(ECO_BENCH_MODELS)
	@mkdir -p $(ECO_RECORD_DIR)
	$(VERILATOR) --binary --timing --coverage-user -Wno-fatal -j 3 --top-module difrx_tb \
	  --Mdir $(ECO_RECORD_DIR)/obj -o difrx_tb $(ECO_BENCH_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/difrx_tb.sv \
	  > $(ECO_RECORD_DIR)/build.log 2>&1 || { tail -20 $(ECO_RECORD_DIR)/build.log; exit 1; }

# The record script judges each log, so a run that fails still goes on to it. A build with coverage
# writes its counts on exit, into the record's folder rather than the project root.
eco-stopstart-runs: $(ECO_RECORD_DIR)/obj/difrx_tb
	@for run in $(ECO_RECORD_RUNS); do \
	  log=$(ECO_RECORD_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(ECO_RECORD_DIR)/obj/difrx_tb +test=$$run +cases=$(ECO_SRC)/tests/cases +period_ns=9.708 \
	    +verilator+coverage+file+$(ECO_RECORD_DIR)/$$run.coverage.dat > $$log 2>&1 || true; \
	  printf '%-18s %6d ms  %s, %s hold lines\n' $$run $$(( ($$(date +%s%N) - start) / 1000000 )) \
	    "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" "$$(grep -c 'LOOP HOLD' $$log || true)"; \
	done

eco-stopstart-record: eco-stopstart-runs
	$(PYTHON) scripts/stopstart_record.py $(ECO_RECORD_SOURCE) $(ECO_RECORD_LOGS) $(ECO_RECORD_SIGNOFF) \
	  --command 'make eco-stopstart-record' --out $(STOPSTART_RECORD)

eco-stopstart-check: eco-stopstart-runs
	$(PYTHON) scripts/stopstart_record.py $(ECO_RECORD_SOURCE) $(ECO_RECORD_LOGS) --check

# The record must refuse a stopstart log cut inside a hold line and one without hold lines, and
# write nothing; the check must fail when a window's end shows other registers than its start
ECO_RECORD_BAD = $(ECO_CHECKS)/stopstart_bad
ECO_RECORD_WITH = $(ECO_RECORD_SOURCE) --run stopstart=$(ECO_RECORD_BAD)/$(1).log \
  --run stall_threshold=$(ECO_RECORD_DIR)/stall_threshold.log

eco-stopstart-record-bad: eco-stopstart-runs
	@rm -rf $(ECO_RECORD_BAD)
	@mkdir -p $(ECO_RECORD_BAD)
	@log=$(ECO_RECORD_DIR)/stopstart.log; \
	cut=$$(grep -b -m1 'LOOP HOLD end' $$log | cut -d: -f1); \
	if [ -z "$$cut" ]; then echo "no hold line in $$log"; exit 1; fi; \
	head -c $$((cut + 60)) $$log > $(ECO_RECORD_BAD)/cut.log; \
	grep -v 'LOOP HOLD' $$log > $(ECO_RECORD_BAD)/bare.log; \
	sed '0,/LOOP HOLD end/s/\(LOOP HOLD end .*integrator \)[0-9a-f]\{8\}/\10badc0de/' $$log > $(ECO_RECORD_BAD)/changed.log; \
	if cmp -s $$log $(ECO_RECORD_BAD)/changed.log; then echo "no hold line changed"; exit 1; fi
	@failed=0; \
	for bad in cut bare; do \
	  status=0; \
	  $(PYTHON) scripts/stopstart_record.py $(call ECO_RECORD_WITH,$$bad) $(ECO_RECORD_SIGNOFF) \
	    --out $(ECO_RECORD_BAD)/$$bad.rst > $(ECO_RECORD_BAD)/$$bad.txt 2>&1 || status=$$?; \
	  cat $(ECO_RECORD_BAD)/$$bad.txt; \
	  if [ $$status -ne 2 ] || [ -e $(ECO_RECORD_BAD)/$$bad.rst ]; then failed=1; fi; \
	done; \
	grep -q '^RECORD FAIL: .*unparsed line' $(ECO_RECORD_BAD)/cut.txt || failed=1; \
	grep -q '^RECORD FAIL: .*no LOOP HOLD lines' $(ECO_RECORD_BAD)/bare.txt || failed=1; \
	status=0; \
	$(PYTHON) scripts/stopstart_record.py $(call ECO_RECORD_WITH,changed) --check \
	  > $(ECO_RECORD_BAD)/changed.txt 2>&1 || status=$$?; \
	grep -E '^(stopstart: stream|RECORD)' $(ECO_RECORD_BAD)/changed.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^RECORD FAIL: stopstart: The RTL's loop registers are held" $(ECO_RECORD_BAD)/changed.txt; then \
	  failed=1; fi; \
	if [ $$failed -eq 0 ]; then \
	  echo "stopstart_record.py rejected the cut and the bare log without writing, and failed the changed registers, as it must"; \
	else \
	  echo "stopstart_record.py did not reject every bad input"; exit 1; \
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
