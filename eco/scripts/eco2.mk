# Functional ECO of release 1.2 on release 1.1's final database
#
# eco/eco2.patch applies on top of eco/eco1.patch to a copy of the RTL, model and bench; make
# regenerates the copy's cases from its model. The copy is synthesised on its own for sign-off's
# equivalence check, and flow/eco_reset_scan.py makes the edits that eco/eco2.changes lists.

ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/eco1.patch eco/eco2.patch
ECO2_CHANGES = eco/$(ECO2_NAME).changes
ECO2_START = $(ECO_DIR)/final/$(DESIGN).odb
ECO2_FINAL = $(ECO2_DIR)/final/$(DESIGN).odb

.PHONY: eco2-src eco2-synth eco2-layout eco2-gds eco2-signoff-function

# Patched copy with its cases, and its design description
$(ECO2_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO_TREE_FILES) scripts/eco_design.py)

$(ECO2_DIR)/design.json: $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_TREE) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch; done
	cd $(ECO2_SRC) && $(PYTHON) tests/gen_cases.py --out tests/cases > ../cases.log 2>&1 || { tail -5 ../cases.log; exit 1; }
	$(PYTHON) scripts/eco_design.py --src $(ECO2_SRC) --out $@

eco2-src: $(ECO2_DIR)/design.json

# Synthesis of the copy with the release's script and settings
ECO2_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DIR)/design.json"))["files"]))')

$(ECO2_DIR)/synth/inputs.sha256: $(ECO2_DIR)/design.json FORCE
	$(call stamp,$(wildcard $(ECO2_SRC)/rtl/*.sv) flow/synth.tcl flow/synth_db.tcl flow/common.tcl $(SLOW_LIB) $(MACRO_SLOW_LIB),$(call settings_of,Synthesis))

$(ECO2_DIR)/synth/$(DESIGN).v: $(ECO2_DIR)/synth/inputs.sha256
	$(call run,RTL_FILES="$(ECO2_RTL)" yosys -c flow/synth.tcl,yosys)
	@cat $(@D)/cells.txt

eco2-synth: $(ECO2_DIR)/synth/$(DESIGN).v

# Edits, placement, routing, antennas and fillers on release 1.1's final database
$(ECO2_DIR)/eco/inputs.sha256: $(ECO_DIR)/final/$(DESIGN).gds FORCE
	$(call stamp,$(ECO2_START) $(ECO2_CHANGES) flow/eco_reset_scan.py flow/common.tcl,$(call settings_of,ECO) $(call settings_of,Routing))

$(ECO2_DIR)/eco/$(DESIGN).odb: $(ECO2_DIR)/eco/inputs.sha256
	$(call run,ECO_DIR=$(ECO2_DIR) ECO_START_ODB=$(ECO2_START) ECO_CHANGES=$(ECO2_CHANGES) ECO_PREFIX=$(ECO2_NAME) $(OPENROAD_PYTHON) flow/eco_reset_scan.py,eco)
	@cat $(@D)/eco.txt

eco2-layout: $(ECO2_DIR)/eco/$(DESIGN).odb

# Parasitics and slack in a session of their own, then the final database and GDS
$(ECO2_DIR)/extract/inputs.sha256: $(ECO2_DIR)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< flow/eco_functional_extract.tcl flow/extract.tcl flow/slack.tcl flow/common.tcl constraints/common.tcl $(SDC_FUNC))

$(ECO2_DIR)/extract/timing.txt: $(ECO2_DIR)/extract/inputs.sha256
	$(call run,BUILD_DIR=$(ECO2_DIR) $(OPENROAD) flow/eco_functional_extract.tcl,extract)
	@cat $@

$(ECO2_DIR)/final/inputs.sha256: $(ECO2_DIR)/extract/timing.txt FORCE
	$(call stamp,$(ECO2_DIR)/eco/$(DESIGN).odb flow/final.tcl flow/gds.py flow/common.tcl)

$(ECO2_DIR)/final/$(DESIGN).gds: $(ECO2_DIR)/final/inputs.sha256
	$(call run,BUILD_DIR=$(ECO2_DIR) $(OPENROAD) flow/final.tcl,final)
	$(call run,$(PYTHON_EXE) flow/gds.py,gds)

eco2-gds: $(ECO2_DIR)/final/$(DESIGN).gds

# What CI runs on the copy: its model tests, the freshness of its cases, and sign-off's lock,
# design and bench checks of its configuration
eco2-signoff-function: $(ECO2_DIR)/design.json
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO2_SRC)/tests/test_model.py
	$(PYTHON) $(ECO2_SRC)/tests/test_cases_fresh.py
	signoff run signoff/difrx_$(ECO2_NAME).toml --only lock,design,bench --out build/signoff/$(ECO2_NAME)-function

# ---------------------------------------------------------------------------
# The project's own checks on release 1.2's copy and layout

ECO2_CHECKS = build/checks/$(ECO2_NAME)
ECO2_OWN_CHECKS = eco2-fourstate eco2-scan-sim eco2-clock-report eco2-reset-report
.PHONY: $(ECO2_OWN_CHECKS) eco2-picture

eco2-fourstate: $(ECO2_DIR)/design.json
	$(PYTHON) scripts/fourstate_sim.py --out $(ECO2_CHECKS)/fourstate --strip-concurrent \
	  $(foreach file,$(RTL_FILES),--replace $(file)=$(ECO2_SRC)/$(file))

# The ECO puts six more flops on the chains, so the shift runs from its own chain report
eco2-scan-sim: eco2-gds
	$(PYTHON) scripts/scan_shift_sim.py --odb $(ECO2_FINAL) --chains $(ECO2_DIR)/place/scan_chains.txt \
	  --out $(ECO2_CHECKS)/scan

eco2-clock-report: eco2-gds
	CLOCK_STAGE=$(ECO2_NAME) CLOCK_ODB=$(ECO2_FINAL) CLOCK_OUT=build/clockchecks/clock_$(ECO2_NAME) \
	  $(CLOCK_OPENROAD) scripts/clock_tree_report.tcl

eco2-reset-report: eco2-gds
	RESET_STAGE=$(ECO2_NAME) RESET_ODB=$(ECO2_FINAL) RESET_OUT=build/clockchecks/reset_$(ECO2_NAME) \
	  $(CLOCK_OPENROAD) scripts/reset_timing_report.tcl

# Layout picture with the cells the ECO added marked
eco2-picture: $(ECO2_DIR)/final/$(DESIGN).gds
	klayout -zz -rd def=$(ECO2_DIR)/final/$(DESIGN).def -rd lefs=$(LEFS) -rd marks=$(ECO2_DIR)/place/added.txt \
	  -rd png=runs/difrx_$(ECO2_NAME).png -rd width=1000 -r scripts/layout_picture.py

# Reset paths: release 1.1 must fail with paths into its data and stream registers, which are this
# ECO's reason; release 1.2 must pass with h3_valid named as each port's capture register
ECO2_CAPTURE = u_port_a.h3_valid u_port_b.h3_valid
ECO2_OWN_CHECKS += reset-path-release11 reset-path-release12 reset-path-case
.PHONY: reset-path-release11 reset-path-release12

reset-path-release11: eco-gds
	@$(call reset_path_run,$(ECO2_CHECKS)/reset_path_release11,RESET_PATH_ODB=$(ECO_DIR)/final/$(DESIGN).odb \
	  RESET_PATH_SPEF=$(ECO_DIR)/extract/slow.spef RESET_PATH_CAPTURE=); \
	log=$(ECO2_CHECKS)/reset_path_release11/check.log; \
	grep -E '^(ERROR|RESET PATH)' $$log || true; \
	if [ $$status -eq 1 ] && grep -q '^RESET PATH FAIL: port A [1-9][0-9]* endpoints, port B [1-9][0-9]* endpoints' $$log \
	    && grep -qP '\tsa_data_reg\\?\[0\\?\]/D\t' $(ECO2_CHECKS)/reset_path_release11/reset_paths.txt \
	    && grep -qP '\tsb_stream\$$_DFF_PN0_/D\t' $(ECO2_CHECKS)/reset_path_release11/reset_paths.txt; then \
	  echo "release 1.1 has reset paths into its data and stream registers, as recorded"; \
	else \
	  echo "release 1.1 did not fail the reset-path check as expected"; exit 1; \
	fi

reset-path-release12: eco2-gds
	@$(call reset_path_run,$(ECO2_CHECKS)/reset_path_release12,RESET_PATH_ODB=$(ECO2_FINAL) \
	  RESET_PATH_SPEF=$(ECO2_DIR)/extract/slow.spef RESET_PATH_CAPTURE='$(ECO2_CAPTURE)'); \
	log=$(ECO2_CHECKS)/reset_path_release12/check.log; \
	sed -n '/^Reset paths of/,/^Check took/p' $$log; \
	grep -E '^(ERROR|RESET PATH)' $$log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET PATH PASS' $$log; then exit 1; fi; \
	for register in $(ECO2_CAPTURE); do \
	  if ! grep -qP "\t$${register//./\\.}/D\t.*\tcapture\t" $(ECO2_CHECKS)/reset_path_release12/reset_paths.txt; then \
	    echo "no reset path into the capture register $$register: the check saw nothing"; exit 1; fi; \
	done; \
	echo "the port resets reach only the capture registers $(ECO2_CAPTURE)"

# Gate-level runs with SDF delays: release 1.1 must fail by mixed words at the edges after a stall
# reset, which are this ECO's reason; release 1.2 must pass at both corners
ECO2_OWN_CHECKS += gate-delay-release11 gate-delay-release12
.PHONY: gate-delay-release11 gate-delay-release12

gate-delay-release11: eco-gds
	@out=$(ECO2_CHECKS)/gate_delay_release11; status=0; mkdir -p $$out; \
	$(MAKE) --no-print-directory gate-delay-sim GATE_ODB=$(ECO_DIR)/final/$(DESIGN).odb GATE_RTL_DIR=$(ECO_SRC) \
	  GATE_OUT=$$out > $$out/make.log 2>&1 || status=$$?; \
	tail -n 3 $$out/make.log; \
	if [ $$status -ne 0 ] && grep -q '^GATE DELAY FAIL: [1-9][0-9]* failing edges, .* 0 broken runs' $$out/make.log; then \
	  echo "release 1.1 shows mixed words at the edges after a stall reset, as recorded"; \
	else \
	  echo "release 1.1 did not fail the gate-level run as expected"; exit 1; \
	fi

gate-delay-release12: eco2-gds eco2-src
	@out=$(ECO2_CHECKS)/gate_delay_release12; status=0; mkdir -p $$out; \
	$(MAKE) --no-print-directory gate-delay-sim GATE_ODB=$(ECO2_FINAL) GATE_RTL_DIR=$(ECO2_SRC) \
	  GATE_OUT=$$out > $$out/make.log 2>&1 || status=$$?; \
	tail -n 3 $$out/make.log; \
	if [ $$status -ne 0 ] || ! grep -q '^GATE DELAY PASS' $$out/make.log; then exit 1; fi

# PORT_CTRL writes that clear the enable bit and set the reset bit, stepped across an sclk edge on
# release 1.2's database (design review F7); they share the SDF, sources and bench of the stall
# runs. The bad run moves each port's h3 registers onto the port reset in the netlist, so the
# last stage's sample loses its data at the edge where the pins still show it, and needs only the
# fast corner and a few offsets to fail.
GATE_CTRL_STEPS = fine_step=10 fine_margin=100
ECO2_OWN_CHECKS += gate-delay-ctrl-release12 gate-delay-ctrl-bad
.PHONY: gate-delay-ctrl-release12 gate-delay-ctrl-bad

gate-delay-ctrl-release12: eco2-gds eco2-src
	@out=$(ECO2_CHECKS)/gate_delay_ctrl_release12; status=0; mkdir -p $$out; \
	$(MAKE) --no-print-directory gate-delay-sim GATE_ODB=$(ECO2_FINAL) GATE_RTL_DIR=$(ECO2_SRC) \
	  GATE_OUT=$(ECO2_CHECKS)/gate_delay_release12 GATE_RUNS=$$out/runs GATE_MODE=ctrl \
	  GATE_PLUSARGS='$(GATE_CTRL_STEPS)' > $$out/make.log 2>&1 || status=$$?; \
	grep -E '^(slow|fast)' $$out/make.log; tail -n 1 $$out/make.log; \
	if [ $$status -ne 0 ] || ! grep -q '^GATE DELAY PASS' $$out/make.log; then exit 1; fi

gate-delay-ctrl-bad: eco2-gds eco2-src
	@out=$(ECO2_CHECKS)/gate_delay_ctrl_bad; status=0; rm -rf $$out/src $$out/*.vvp; mkdir -p $$out; \
	$(MAKE) --no-print-directory gate-delay-sim GATE_ODB=$(ECO2_FINAL) GATE_RTL_DIR=$(ECO2_SRC) \
	  GATE_OUT=$$out GATE_SDF_DIR=$(ECO2_CHECKS)/gate_delay_release12/sdf GATE_PREPARE_ARGS='--mutant h3-port-reset' \
	  GATE_MODE=ctrl GATE_CORNERS=fast GATE_SHARES=1 GATE_PLUSARGS='coarse_span=0 fine_step=100 fine_margin=0' \
	  > $$out/make.log 2>&1 || status=$$?; \
	tail -n 3 $$out/make.log; \
	if [ $$status -ne 0 ] && grep -q '^mutant: 72 h3 registers on the port reset' $$out/make.log \
	    && grep -q '^GATE DELAY FAIL: [1-9][0-9]* failing edges, .* 0 broken runs' $$out/make.log \
	    && grep -qE '^GATE FAIL port [ab] corner fast: offset -?[0-9]+ ps edge 2 +at [0-9]+ ps: gate 1/00000000/' $$out/runs/summary.txt; then \
	  echo "the h3 mutant shows valid 1 with data 0 at the edge after a PORT_CTRL write's reset, as it should"; \
	else \
	  echo "the h3 mutant did not fail the PORT_CTRL write run as expected"; exit 1; \
	fi

# Stop and restart record of release 1.2 from the copy's stopstart and stall_threshold runs, as
# for release 1.1, with the gate-level result of release 1.2's sign-off run (STOPSTART_SIGNOFF,
# default build/signoff/eco2, with SIGNOFF_RUN and SIGNOFF_COMMIT)
ECO2_RECORD_DIR = $(ECO2_DIR)/record
ECO2_RECORD_SOURCE = --source $(ECO2_SRC) --patch $(ECO2_PATCHES) --rtl-loop --first-valid-from 2
ECO2_RECORD_LOGS = $(foreach run,$(ECO_RECORD_RUNS),--run $(run)=$(ECO2_RECORD_DIR)/$(run).log)
ECO2_RECORD_SIGNOFF = --signoff $(or $(STOPSTART_SIGNOFF),build/signoff/$(ECO2_NAME)) $(STOPSTART_SIGNOFF_ARGS)
.PHONY: eco2-stopstart-runs eco2-stopstart-record eco2-stopstart-check

$(ECO2_RECORD_DIR)/obj/difrx_tb: $(ECO2_DIR)/design.json $(ECO_BENCH_MODELS)
	@mkdir -p $(ECO2_RECORD_DIR)
	$(VERILATOR) --binary --timing --coverage-user -Wno-fatal -j 3 --top-module difrx_tb \
	  --Mdir $(ECO2_RECORD_DIR)/obj -o difrx_tb $(ECO_BENCH_MODELS) $(ECO2_RTL) $(ECO2_SRC)/tb/difrx_tb.sv \
	  > $(ECO2_RECORD_DIR)/build.log 2>&1 || { tail -20 $(ECO2_RECORD_DIR)/build.log; exit 1; }

eco2-stopstart-runs: $(ECO2_RECORD_DIR)/obj/difrx_tb
	@for run in $(ECO_RECORD_RUNS); do \
	  log=$(ECO2_RECORD_DIR)/$$run.log; \
	  $(ECO2_RECORD_DIR)/obj/difrx_tb +test=$$run +cases=$(ECO2_SRC)/tests/cases +period_ns=9.708 \
	    +verilator+coverage+file+$(ECO2_RECORD_DIR)/$$run.coverage.dat > $$log 2>&1 || true; \
	  printf '%-18s %s, %s hold lines\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" \
	    "$$(grep -c 'LOOP HOLD' $$log || true)"; \
	done

eco2-stopstart-record: eco2-stopstart-runs
	$(PYTHON) scripts/stopstart_record.py $(ECO2_RECORD_SOURCE) $(ECO2_RECORD_LOGS) $(ECO2_RECORD_SIGNOFF) \
	  --command 'make eco2-stopstart-record' --out $(STOPSTART_RECORD)

eco2-stopstart-check: eco2-stopstart-runs
	$(PYTHON) scripts/stopstart_record.py $(ECO2_RECORD_SOURCE) $(ECO2_RECORD_LOGS) --check
