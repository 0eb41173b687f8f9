# Spare-cell groups of release 1.3 on release 1.2's final database
#
# The RTL does not change, so release 1.2's patched copy and netlist stand for the design. The
# groups are planned from release 1.2's database into eco/eco3.groups, which is committed, and
# flow/eco_spares.py places them.

ECO3_MIX = eco/$(ECO3_NAME).mix
ECO3_GROUPS = eco/$(ECO3_NAME).groups
ECO3_START = $(ECO2_DIR)/final/$(DESIGN).odb
ECO3_FINAL = $(ECO3_DIR)/final/$(DESIGN).odb
# Manhattan reach of a group centre in the plan, and of a placed spare flip-flop in the check
# (DIFRX physical design, Spare cells)
ECO3_PLAN_REACH_UM = 140
ECO3_REACH_UM = 150
ECO3_REUSE = eco1_cell_6

.PHONY: eco3-plan eco3-plan-check eco3-layout eco3-gds eco3-spares eco3-signoff-lock

# Group list from release 1.2's database, written into the repository
eco3-plan: eco2-gds
	$(OPENROAD_PYTHON) scripts/spare_plan.py --odb $(ECO3_START) --mix $(ECO3_MIX) \
	  --reach-um $(ECO3_PLAN_REACH_UM) --room 2 $(ECO3_REUSE:%=--reuse %) --out $(ECO3_GROUPS)

# The committed list must be what the plan writes today
eco3-plan-check: eco2-gds
	@mkdir -p $(ECO3_DIR)/plan
	$(OPENROAD_PYTHON) scripts/spare_plan.py --odb $(ECO3_START) --mix $(ECO3_MIX) \
	  --reach-um $(ECO3_PLAN_REACH_UM) --room 2 $(ECO3_REUSE:%=--reuse %) --out $(ECO3_DIR)/plan/groups
	diff $(ECO3_GROUPS) $(ECO3_DIR)/plan/groups

# Groups placed and tied, tie nets routed, antennas repaired and fillers put back
$(ECO3_DIR)/eco/inputs.sha256: $(ECO2_DIR)/final/$(DESIGN).gds FORCE
	$(call stamp,$(ECO3_START) $(ECO3_GROUPS) flow/eco_spares.py flow/common.tcl,$(call settings_of,ECO) $(call settings_of,Routing))

$(ECO3_DIR)/eco/$(DESIGN).odb: $(ECO3_DIR)/eco/inputs.sha256
	$(call run,ECO_DIR=$(ECO3_DIR) ECO_START_ODB=$(ECO3_START) ECO_GROUPS=$(ECO3_GROUPS) $(OPENROAD_PYTHON) flow/eco_spares.py,eco)
	@cat $(@D)/eco.txt

eco3-layout: $(ECO3_DIR)/eco/$(DESIGN).odb

# Parasitics and slack in a session of their own, then the final database and GDS
$(ECO3_DIR)/extract/inputs.sha256: $(ECO3_DIR)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< flow/eco_functional_extract.tcl flow/extract.tcl flow/slack.tcl flow/common.tcl constraints/common.tcl $(SDC_FUNC))

$(ECO3_DIR)/extract/timing.txt: $(ECO3_DIR)/extract/inputs.sha256
	$(call run,BUILD_DIR=$(ECO3_DIR) $(OPENROAD) flow/eco_functional_extract.tcl,extract)
	@cat $@

$(ECO3_DIR)/final/inputs.sha256: $(ECO3_DIR)/extract/timing.txt FORCE
	$(call stamp,$(ECO3_DIR)/eco/$(DESIGN).odb flow/final.tcl flow/gds.py flow/common.tcl)

$(ECO3_DIR)/final/$(DESIGN).gds: $(ECO3_DIR)/final/inputs.sha256
	$(call run,BUILD_DIR=$(ECO3_DIR) $(OPENROAD) flow/final.tcl,final)
	$(call run,$(PYTHON_EXE) flow/gds.py,gds)

eco3-gds: $(ECO3_DIR)/final/$(DESIGN).gds

# Table of the spares for a later metal-only change
eco3-spares: eco3-gds
	$(OPENROAD_PYTHON) scripts/spare_table.py --odb $(ECO3_FINAL) --groups $(ECO3_GROUPS) \
	  --spares $(ECO3_DIR)/place/spares.txt --reach-um $(ECO3_REACH_UM) \
	  --replay $(ECO_DIR)/place/added.txt --replay $(ECO2_DIR)/place/added.txt --out $(ECO3_DIR)/final/spares.txt

# What CI runs of the configuration: sign-off's lock check, with its design check, since in a bare
# clone the lock has nothing to compare and a run that judges nothing fails
eco3-signoff-lock: $(ECO2_DIR)/design.json
	signoff run signoff/difrx_$(ECO3_NAME).toml --only lock,design --out build/signoff/$(ECO3_NAME)-lock

# ---------------------------------------------------------------------------
# The project's own checks on release 1.3's layout

ECO3_CHECKS = build/checks/$(ECO3_NAME)
ECO3_OWN_CHECKS = eco3-plan-check eco3-spare-reach eco3-spare-reach-bad eco3-scan-sim eco3-scan-sim-bad \
                  eco3-clock-report eco3-clock-report-bad eco3-reset-report
.PHONY: $(ECO3_OWN_CHECKS) eco3-picture eco3-stopstart-record

# Every register and bank pin has a spare flip-flop of its clock region within reach
eco3-spare-reach: eco3-spares

# The groups that reach most sinks, left out of the table, must leave sinks out of reach
ECO3_LEFT_OUT = g000 g001 g002
eco3-spare-reach-bad: eco3-gds
	@mkdir -p $(ECO3_CHECKS)/reach_bad
	@if $(OPENROAD_PYTHON) scripts/spare_table.py --odb $(ECO3_FINAL) --groups $(ECO3_GROUPS) \
	    --spares $(ECO3_DIR)/place/spares.txt --reach-um $(ECO3_REACH_UM) $(ECO3_LEFT_OUT:%=--leave-out %) \
	    --out $(ECO3_CHECKS)/reach_bad/spares.txt > $(ECO3_CHECKS)/reach_bad/check.log 2>&1; then \
	  tail -n 5 $(ECO3_CHECKS)/reach_bad/check.log; echo "the reach check passed without groups $(ECO3_LEFT_OUT)"; exit 1; \
	elif grep -q '^SPARE REACH FAIL' $(ECO3_CHECKS)/reach_bad/check.log; then \
	  grep '^SPARE REACH' $(ECO3_CHECKS)/reach_bad/check.log; echo "the reach check failed without groups $(ECO3_LEFT_OUT), as it must"; \
	else \
	  tail -n 20 $(ECO3_CHECKS)/reach_bad/check.log; echo "the reach check did not run"; exit 1; \
	fi

# The spares are off the chains, so the shift runs from release 1.2's chain report and lists them
eco3-scan-sim: eco3-gds
	$(PYTHON) scripts/scan_shift_sim.py --odb $(ECO3_FINAL) --chains $(ECO2_DIR)/place/scan_chains.txt \
	  --off-chain $(ECO3_DIR)/place/off_chain.txt --out $(ECO3_CHECKS)/scan

# A design gate put on the list of spares must fail the tie check
ECO3_NOT_SPARE = _38237_
eco3-scan-sim-bad: eco3-gds
	@mkdir -p $(ECO3_CHECKS)/scan_bad
	@{ cat $(ECO3_DIR)/place/off_chain.txt; echo "$(ECO3_NOT_SPARE) sg13g2_nand2_1"; } > $(ECO3_CHECKS)/scan_bad/off_chain.txt
	@if $(PYTHON) scripts/scan_shift_sim.py --odb $(ECO3_FINAL) --chains $(ECO2_DIR)/place/scan_chains.txt \
	    --off-chain $(ECO3_CHECKS)/scan_bad/off_chain.txt --out $(ECO3_CHECKS)/scan_bad > $(ECO3_CHECKS)/scan_bad/check.log 2>&1; then \
	  tail -n 5 $(ECO3_CHECKS)/scan_bad/check.log; echo "the scan check passed a design gate as a spare"; exit 1; \
	elif grep -q '^FAIL $(ECO3_NOT_SPARE) (sg13g2_nand2_1) has inputs that are not tied' $(ECO3_CHECKS)/scan_bad/check.log \
	    && grep -q '^SCAN FAIL' $(ECO3_CHECKS)/scan_bad/check.log; then \
	  grep '^FAIL\|^SCAN' $(ECO3_CHECKS)/scan_bad/check.log; echo "the scan check failed the design gate listed as a spare, as it must"; \
	else \
	  tail -n 20 $(ECO3_CHECKS)/scan_bad/check.log; echo "the scan check did not fail as it must"; exit 1; \
	fi

eco3-clock-report: eco3-gds
	CLOCK_STAGE=$(ECO3_NAME) CLOCK_ODB=$(ECO3_FINAL) CLOCK_OUT=build/clockchecks/clock_$(ECO3_NAME) \
	  CLOCK_OFF_TREE=$(ECO3_DIR)/place/off_chain.txt \
	  $(CLOCK_OPENROAD) scripts/clock_tree_report.tcl

# A clocked register put on the list of spares must fail in every mode and corner
ECO3_CLOCKED = u_port_a.h3_valid
eco3-clock-report-bad: eco3-gds
	@mkdir -p build/clockchecks/clock_$(ECO3_NAME)_bad
	@{ cat $(ECO3_DIR)/place/off_chain.txt; echo "$(ECO3_CLOCKED) sg13g2_sdfrbpq_1"; } > build/clockchecks/clock_$(ECO3_NAME)_bad/off_tree.txt
	@status=0; \
	CLOCK_STAGE=$(ECO3_NAME) CLOCK_ODB=$(ECO3_FINAL) CLOCK_OUT=build/clockchecks/clock_$(ECO3_NAME)_bad \
	  CLOCK_OFF_TREE=build/clockchecks/clock_$(ECO3_NAME)_bad/off_tree.txt \
	  $(CLOCK_OPENROAD) scripts/clock_tree_report.tcl > build/clockchecks/clock_$(ECO3_NAME)_bad/check.log 2>&1 || status=$$?; \
	faults=$$(grep -c '^ERROR .*: 1 spare clock pins reached by a clock ($(ECO3_CLOCKED)/CLK)' build/clockchecks/clock_$(ECO3_NAME)_bad/check.log || true); \
	if [ $$status -ne 0 ] && [ $$faults -eq 4 ]; then \
	  grep '^ERROR\|^CLOCK' build/clockchecks/clock_$(ECO3_NAME)_bad/check.log; \
	  echo "clock_tree_report.tcl rejected the clocked register listed as a spare in all 4 modes and corners, as it must"; \
	else \
	  cat build/clockchecks/clock_$(ECO3_NAME)_bad/check.log; echo "clock_tree_report.tcl did not reject the clocked register listed as a spare"; exit 1; \
	fi

eco3-reset-report: eco3-gds
	RESET_STAGE=$(ECO3_NAME) RESET_ODB=$(ECO3_FINAL) RESET_OUT=build/clockchecks/reset_$(ECO3_NAME) \
	  $(CLOCK_OPENROAD) scripts/reset_timing_report.tcl

# Layout picture with the groups marked
eco3-picture: $(ECO3_DIR)/final/$(DESIGN).gds
	klayout -zz -rd def=$(ECO3_DIR)/final/$(DESIGN).def -rd lefs=$(LEFS) -rd marks=$(ECO3_DIR)/place/added.txt \
	  -rd png=runs/difrx_$(ECO3_NAME).png -rd width=1000 -r scripts/layout_picture.py

# Stop and restart record of release 1.3: release 1.2's RTL runs, and the gate-level runs of
# release 1.3's sign-off
eco3-stopstart-record: eco2-stopstart-runs
	$(PYTHON) scripts/stopstart_record.py $(ECO2_RECORD_SOURCE) $(ECO2_RECORD_LOGS) \
	  --signoff $(or $(STOPSTART_SIGNOFF),build/signoff/$(ECO3_NAME)) $(STOPSTART_SIGNOFF_ARGS) \
	  --command 'make eco3-stopstart-record' --out $(STOPSTART_RECORD)
