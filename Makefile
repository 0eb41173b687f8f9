# DIFRX build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
PYTHON_EXE ?= python3

# ---------------------------------------------------------------------------
# Physical flow: yosys and OpenROAD, one script and one database a stage

include flow/config.mk
FLOW_SETTINGS := $(shell sed -n 's/^\([A-Z_0-9]*\) *?*=.*/\1/p' flow/config.mk)
export $(FLOW_SETTINGS)

BUILD_DIR ?= build/flow
FLOW_DIR = flow
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
export BUILD_DIR FLOW_DIR RTL_FILES SDC_FUNC SDC_SHIFT

OPENROAD = openroad -exit -no_init
OPENROAD_PYTHON = openroad -python -exit -no_init

# Settings of one section of flow/config.mk, with their values
settings_of = $(foreach name,$(shell awk '/^# [A-Za-z]+$$/{section=$$2} /^[A-Z_0-9]+ *\??=/{if (section=="$(1)") print $$1}' flow/config.mk),'$(name)=$($(name))')
COMMON_SETTINGS = $(call settings_of,Design) $(call settings_of,Kit)

# A stage reruns when the content of its inputs or its settings change, never on file dates alone:
# its stamp is rewritten only when the digest differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(COMMON_SETTINGS) $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run a tool into the stage's log and show the end of it on failure
define run
	@echo "$(@D): $(2)"
	@cd $(CURDIR) && STAGE_DIR=$(@D) $(1) > $(@D)/$(2).log 2>&1 || { tail -n 30 $(@D)/$(2).log; exit 1; }
endef

.PHONY: synth scan floorplan pdn place cts spares route eco eco_shift gds report ci-flow check-floorplan check-floorplan-bad FORCE
synth scan floorplan pdn place cts spares route eco eco_shift: %: $(BUILD_DIR)/%/$(DESIGN).odb

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/synth_db.tcl flow/common.tcl $(SLOW_LIB) $(MACRO_SLOW_LIB),$(call settings_of,Synthesis))

$(BUILD_DIR)/synth/$(DESIGN).odb: $(BUILD_DIR)/synth/inputs.sha256
	$(call run,yosys -c flow/synth.tcl,yosys)
	$(call run,$(OPENROAD) flow/synth_db.tcl,synth_db)
	@cat $(@D)/cells.txt

$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/synth/$(DESIGN).odb FORCE
	$(call stamp,$< flow/scan.tcl flow/common.tcl,$(call settings_of,Scan))

$(BUILD_DIR)/scan/$(DESIGN).odb: $(BUILD_DIR)/scan/inputs.sha256
	$(call run,$(OPENROAD) flow/scan.tcl,scan)

$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/scan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/floorplan.tcl flow/common.tcl,$(call settings_of,Floorplan))

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@cat $(@D)/floorplan.txt

$(BUILD_DIR)/pdn/inputs.sha256: $(BUILD_DIR)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/common.tcl,$(call settings_of,Power))

$(BUILD_DIR)/pdn/$(DESIGN).odb: $(BUILD_DIR)/pdn/inputs.sha256
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/place.tcl flow/stitch.tcl flow/common.tcl constraints/common.tcl $(SDC_FUNC),$(call settings_of,Placement) $(call settings_of,Scan))

$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/place/inputs.sha256
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)
	$(call run,$(OPENROAD) flow/place.tcl,place)

$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/$(DESIGN).odb FORCE
	$(call stamp,$< flow/cts.tcl flow/cts_shift.tcl flow/common.tcl constraints/common.tcl $(SDC_FUNC) $(SDC_SHIFT),$(call settings_of,CTS))

$(BUILD_DIR)/cts/$(DESIGN).odb: $(BUILD_DIR)/cts/inputs.sha256
	$(call run,$(OPENROAD) flow/cts.tcl,cts)
	$(call run,$(OPENROAD) flow/cts_shift.tcl,cts_shift)

# Spare-cell groups placed and tied, design cells locked
$(BUILD_DIR)/spares/inputs.sha256: $(BUILD_DIR)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< $(BUILD_DIR)/floorplan/spare_reserve.txt flow/spares.py scripts/spare_plan.py scripts/spare_sinks.py $(SPARE_MIX) flow/common.tcl constraints/common.tcl $(SDC_FUNC),$(call settings_of,Spares))

$(BUILD_DIR)/spares/$(DESIGN).odb: $(BUILD_DIR)/spares/inputs.sha256
	$(call run,$(OPENROAD_PYTHON) flow/spares.py,spares)
	@cat $(@D)/summary.txt

$(BUILD_DIR)/route/inputs.sha256: $(BUILD_DIR)/spares/$(DESIGN).odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/detail_route.tcl flow/common.tcl constraints/common.tcl $(SDC_FUNC),$(call settings_of,Routing))

$(BUILD_DIR)/route/$(DESIGN).odb: $(BUILD_DIR)/route/inputs.sha256
	$(call run,$(OPENROAD) flow/global_route.tcl,global_route)
	$(call run,$(OPENROAD) flow/detail_route.tcl,detail_route)

# Last timing and antenna repairs on the routed database, on extracted parasitics
$(BUILD_DIR)/eco/inputs.sha256: $(BUILD_DIR)/route/$(DESIGN).odb FORCE
	$(call stamp,$< flow/eco_extract.tcl flow/eco.tcl flow/eco_timing.tcl flow/slack.tcl flow/extract.tcl flow/common.tcl constraints/common.tcl $(SDC_FUNC),$(call settings_of,ECO) $(call settings_of,Routing) $(call settings_of,CTS) $(call settings_of,Placement))

$(BUILD_DIR)/eco/$(DESIGN).odb: $(BUILD_DIR)/eco/inputs.sha256
	$(call run,ECO_INPUT=route ECO_MODE=func $(OPENROAD) flow/eco_extract.tcl,eco_extract)
	$(call run,ECO_INPUT=route ECO_MODE=func $(OPENROAD) flow/eco.tcl,eco)
	$(call run,ECO_MODE=func $(OPENROAD) flow/eco_timing.tcl,eco_timing)
	@cat $(@D)/eco.txt

# The same on the shift paths, hold alone: the trees of scan_clk differ from the functional ones,
# so the routed shift paths keep hold misses that the func ECO does not see
$(BUILD_DIR)/eco_shift/inputs.sha256: $(BUILD_DIR)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< flow/eco_extract.tcl flow/eco.tcl flow/eco_timing.tcl flow/slack.tcl flow/extract.tcl flow/common.tcl constraints/common.tcl $(SDC_SHIFT),$(call settings_of,ECO) $(call settings_of,Routing))

$(BUILD_DIR)/eco_shift/$(DESIGN).odb: $(BUILD_DIR)/eco_shift/inputs.sha256
	$(call run,ECO_INPUT=eco ECO_MODE=shift $(OPENROAD) flow/eco_extract.tcl,eco_extract)
	$(call run,ECO_INPUT=eco ECO_MODE=shift $(OPENROAD) flow/eco.tcl,eco)
	$(call run,ECO_MODE=shift $(OPENROAD) flow/eco_timing.tcl,eco_timing)
	@cat $(@D)/eco.txt

$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/eco_shift/$(DESIGN).odb FORCE
	$(call stamp,$< flow/final.tcl flow/gds.py flow/common.tcl)

$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/final/inputs.sha256
	$(call run,$(OPENROAD) flow/final.tcl,final)
	$(call run,$(PYTHON_EXE) flow/gds.py,gds)

gds: $(BUILD_DIR)/final/$(DESIGN).gds

# Slack by clock in both modes: setup and hold at the slow corner, hold at the fast one
REPORT_STAGE ?= place
TIMING_CASES = func_slow func_fast shift_slow shift_fast
TIMING_REPORTS = $(foreach case,$(TIMING_CASES),$(BUILD_DIR)/$(REPORT_STAGE)/timing_$(case).txt)

$(BUILD_DIR)/$(REPORT_STAGE)/report.sha256: $(BUILD_DIR)/$(REPORT_STAGE)/$(DESIGN).odb FORCE
	$(call stamp,$< flow/report.tcl flow/extract.tcl flow/common.tcl constraints/common.tcl $(SDC_FUNC) $(SDC_SHIFT))

$(TIMING_REPORTS): $(BUILD_DIR)/$(REPORT_STAGE)/timing_%.txt: $(BUILD_DIR)/$(REPORT_STAGE)/report.sha256
	$(call run,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD) flow/report.tcl,report_$*)

report: $(TIMING_REPORTS)
	@cat $^

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/place/$(DESIGN).odb
	openroad -python -exit scripts/check_floorplan.py $<

# The same check must reject a floorplan that breaks the targets
BAD_FLOORPLAN = $(BUILD_DIR)/bad/$(DESIGN).odb
$(BAD_FLOORPLAN): $(BUILD_DIR)/place/$(DESIGN).odb tests/cases/bad_floorplan/damage.tcl
	@mkdir -p $(@D)
	cd $(CURDIR) && BAD_INPUT=$< BAD_OUTPUT=$@ $(OPENROAD) tests/cases/bad_floorplan/damage.tcl > $(@D)/bad_floorplan.log 2>&1

check-floorplan-bad: $(BAD_FLOORPLAN)
	@if openroad -python -exit scripts/check_floorplan.py $< > $(<D)/check.log 2>&1; then \
	  cat $(<D)/check.log; echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  grep -E '^(FAIL|ERROR)' $(<D)/check.log; echo "check_floorplan.py rejected the bad floorplan, as it must"; \
	fi

# CI: the flow through placement, early sign-off and the floorplan check
ci-flow: place report
	signoff run signoff/difrx.toml --early $(BUILD_DIR)/place/$(DESIGN).odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD_DIR)/place/$(DESIGN).odb
	$(MAKE) check-floorplan-bad

# ---------------------------------------------------------------------------
# Model, cases and bench

include tests/tests.mk
include scripts/bank_reads.mk
include scripts/checks.mk
include scripts/clock.mk
include scripts/spares.mk
include scripts/views.mk
include scripts/records.mk
include scripts/reset_path.mk
include scripts/gate_delay.mk
include scripts/scan_reset.mk
include scripts/releases.mk

.PHONY: model-test signoff-function ci picture

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Lock, design, bench, coverage and mutants, as signoff judges them
signoff-function:
	signoff run signoff/difrx.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# What CI runs on every landing
ci: model-test cases-check bench bench-order3 bench-order3-bad signoff-function ci-flow

# Layout picture of a stage's database, for runs/ and the README
PICTURE_STAGE ?= place
LEFS = $(TECH_LEF),$(CELL_LEF),$(MACRO_LEF)
picture: $(BUILD_DIR)/$(PICTURE_STAGE)/$(DESIGN).odb
	@mkdir -p build/picture
	echo 'read_db $<; write_def build/picture/$(PICTURE_STAGE).def' > build/picture/def.tcl
	$(OPENROAD) build/picture/def.tcl > build/picture/def.log 2>&1
	klayout -zz -rd def=build/picture/$(PICTURE_STAGE).def -rd lefs=$(LEFS) \
	  -rd png=runs/difrx_$(PICTURE_STAGE).png -rd width=1000 -r scripts/layout_picture.py

# ---------------------------------------------------------------------------
# Sign-off: release 1.3 rebuilt from its commit and checked against its recorded sums, the head to
# GDS, the signoff command on every check of signoff/difrx.toml and then its release bars, and the
# project's own checks on the head's layout. scripts/signoff_jobs.txt lists the jobs with their
# measured peaks, and scripts/signoff_schedule.py starts each one once its inputs are built and its
# peak fits in what the running jobs leave of SIGNOFF_BUDGET_GIB. The target fails if any job
# failed.

SIGNOFF_JOBS = 4
SIGNOFF_BUDGET_GIB = 40
CHECK_JOBS = 1
OWN_CHECKS = fourstate fourstate-bad capture-latency-bad loop-held-bad scan-sim scan-sim-bad \
             scan-reset-shift scan-reset-shift-bad clock-report clock-report-bad reset-report reset-report-bad \
             gate-delay-stall gate-delay-ctrl gate-delay-ctrl-bad reset-path-check reset-path-case \
             spare-reach spare-reach-bad check-floorplan check-floorplan-bad bench bench-order3 bench-order3-bad \
             bank-reads bank-reads-before bank-reads-bad \
             release-1.3-sums-bad
.PHONY: signoff own-checks

signoff:
	@mkdir -p build/signoff
	@status=0; schedule=build/signoff/schedule; \
	$(PYTHON) scripts/signoff_schedule.py --jobs scripts/signoff_jobs.txt --budget-gib $(SIGNOFF_BUDGET_GIB) \
	  --define JOBS=$(SIGNOFF_JOBS) --out $$schedule || status=1; \
	echo "## release-1.3"; grep -h -E ': (OK|FAILED.*)$$|^sha256sum:' $$schedule/release13.log || echo "no sums checked"; \
	for run in signoff-difrx release-difrx; do \
	  echo "## $$run"; grep -h '^SIGNOFF' $$schedule/$$run.log || echo "no verdict"; \
	done; \
	echo "## own-checks"; cat $$schedule/own-checks.log || echo "no own checks run"; \
	exit $$status

# Own checks, each into its own log. They run one at a time, since each make rewrites the stamps it
# passes through and two at once can trip over the same stamp.
own-checks:
	@rm -rf build/signoff/checks
	@mkdir -p build/signoff/checks
	@printf '%s\n' $(OWN_CHECKS) | xargs -P $(CHECK_JOBS) -I{} sh -c \
	  '$(MAKE) --no-print-directory {} > build/signoff/{}.log 2>&1; echo $$? > build/signoff/checks/{}'
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if [ "$$(cat build/signoff/checks/$$check 2>/dev/null)" = 0 ]; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check (build/signoff/$$check.log)"; status=1; fi; \
	done; \
	rm -rf build/signoff/checks; \
	exit $$status
