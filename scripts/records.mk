# Run records and hand-off reports

PYTHON ?= python3
RECORD_BUILD := build/records

.PHONY: stopstart-record stopstart-record-bad handoff-reports handoff-excerpts handoff-excerpts-bad

# Stop and restart record of release 1.0 from the stopstart bench run, with the gate-level result of
# a sign-off run. SIGNOFF_RUN and SIGNOFF_COMMIT name that run and STOPSTART_SIGNOFF is its output
# folder, build/signoff/difrx unless given. STOPSTART_CHECKOUT is the run's checkout, when it is no
# longer where the run's commands went. eco-stopstart-record writes the record of release 1.1.
SIGNOFF_RUN ?=
SIGNOFF_COMMIT ?=
STOPSTART_SIGNOFF ?=
STOPSTART_CHECKOUT ?=
STOPSTART_RECORD ?= runs/stopstart.rst
STOPSTART_SIGNOFF_ARGS = --signoff-run '$(SIGNOFF_RUN)' --signoff-commit '$(SIGNOFF_COMMIT)' \
  $(if $(STOPSTART_CHECKOUT),--signoff-checkout $(STOPSTART_CHECKOUT))

stopstart-record:
	$(MAKE) --no-print-directory bench BENCH_RUNS=stopstart
	$(PYTHON) scripts/stopstart_record.py --run stopstart=$(BENCH_BUILD)/stopstart.log \
	  --signoff $(or $(STOPSTART_SIGNOFF),build/signoff/difrx) $(STOPSTART_SIGNOFF_ARGS) --out $(STOPSTART_RECORD)

# The record must refuse a bench log cut in the middle of its figure line, and write nothing
STOPSTART_BAD := $(RECORD_BUILD)/stopstart_bad

stopstart-record-bad:
	$(MAKE) --no-print-directory bench BENCH_RUNS=stopstart
	@mkdir -p $(STOPSTART_BAD)
	@rm -f $(STOPSTART_BAD)/stopstart.rst
	@cut=$$(grep -b '^FIGURE first_valid_edges' $(BENCH_BUILD)/stopstart.log | cut -d: -f1); \
	if [ -z "$$cut" ]; then echo "no figure line in $(BENCH_BUILD)/stopstart.log"; exit 1; fi; \
	head -c $$((cut + 20)) $(BENCH_BUILD)/stopstart.log > $(STOPSTART_BAD)/stopstart.log
	@status=0; \
	$(PYTHON) scripts/stopstart_record.py --run stopstart=$(STOPSTART_BAD)/stopstart.log \
	  --signoff $(or $(STOPSTART_SIGNOFF),build/signoff/difrx) $(STOPSTART_SIGNOFF_ARGS) \
	  --out $(STOPSTART_BAD)/stopstart.rst > $(STOPSTART_BAD)/check.log 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q '^RECORD FAIL: .*unparsed line' $(STOPSTART_BAD)/check.log \
	    && [ ! -e $(STOPSTART_BAD)/stopstart.rst ]; then \
	  cat $(STOPSTART_BAD)/check.log; \
	  echo "stopstart_record.py rejected the cut bench log and wrote no record, as it must"; \
	else \
	  cat $(STOPSTART_BAD)/check.log; echo "stopstart_record.py did not reject the cut bench log"; exit 1; \
	fi

# Hand-off timing reports of the final database: slack by mode, corner and path group, clock trees,
# and reset recovery and removal. The database is taken as it is, so no flow stage reruns.
HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD ?= $(ECO3_DIR)
HANDOFF_ODB = $(HANDOFF_BUILD)/final/$(DESIGN).odb
HANDOFF_CASES = func_slow func_fast shift_slow shift_fast
HANDOFF_TIMING = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(case)/report.log)
HANDOFF_REPORTS = $(HANDOFF_TIMING) $(HANDOFF_DIR)/clock_report.txt $(HANDOFF_DIR)/reset_report.txt
HANDOFF_INPUTS = flow/common.tcl flow/extract.tcl constraints/common.tcl $(SDC_FUNC) $(SDC_SHIFT)
HANDOFF_CHECK_INPUTS = $(HANDOFF_ODB) scripts/timing_stage.tcl $(HANDOFF_INPUTS)

# Each mode and corner in a folder of its own, since report.tcl names its SPEF by corner alone
$(HANDOFF_TIMING): $(HANDOFF_DIR)/%/report.log: $(HANDOFF_ODB) flow/report.tcl $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	@echo "$(@D): slack"
	@cd $(CURDIR) && STAGE_DIR=$(@D) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  BUILD_DIR=$(HANDOFF_BUILD) REPORT_STAGE=final $(OPENROAD) flow/report.tcl > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	@mv $@.new $@

# The clock script runs four one-thread sessions side by side and the reset script two of two
# threads, whatever THREADS says. Limit the CPUs from outside (taskset) on a shared machine.
# Release 1.3's spare flip-flops are listed, since their clock pins are tied.
$(HANDOFF_DIR)/clock_report.txt: scripts/clock_tree_report.tcl $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(@D)
	@echo "$(@D): clock trees"
	@CLOCK_STAGE=final CLOCK_ODB=$(HANDOFF_ODB) CLOCK_OUT=$(HANDOFF_DIR)/clock \
	  CLOCK_OFF_TREE=$(wildcard $(HANDOFF_BUILD)/place/off_chain.txt) \
	  $(OPENROAD) scripts/clock_tree_report.tcl > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }
	@mv $@.log $@

$(HANDOFF_DIR)/reset_report.txt: scripts/reset_timing_report.tcl $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(@D)
	@echo "$(@D): reset timing"
	@RESET_STAGE=final RESET_ODB=$(HANDOFF_ODB) RESET_OUT=$(HANDOFF_DIR)/reset \
	  $(OPENROAD) scripts/reset_timing_report.tcl > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }
	@mv $@.log $@

handoff-reports: $(HANDOFF_REPORTS)

# Short excerpts for runs/reports, headed by the run and commit that made the database
HANDOFF_RUN ?=
HANDOFF_COMMIT ?=
HANDOFF_EXCERPTS ?= runs/reports

handoff-excerpts: $(HANDOFF_REPORTS)
	$(PYTHON) scripts/handoff_excerpts.py --reports $(HANDOFF_DIR) --cases $(HANDOFF_CASES) \
	  --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)' --out $(HANDOFF_EXCERPTS)

# The excerpts must refuse a clock report that lost its verdict, and write nothing
HANDOFF_BAD := $(RECORD_BUILD)/handoff_bad

handoff-excerpts-bad: $(HANDOFF_REPORTS)
	@rm -rf $(HANDOFF_BAD)
	@for case in $(HANDOFF_CASES); do \
	  mkdir -p $(HANDOFF_BAD)/reports/$$case; \
	  cp $(HANDOFF_DIR)/$$case/*_$$case.txt $(HANDOFF_BAD)/reports/$$case/; \
	done
	@cp $(HANDOFF_DIR)/reset_report.txt $(HANDOFF_BAD)/reports/
	@grep -v '^CLOCK ' $(HANDOFF_DIR)/clock_report.txt > $(HANDOFF_BAD)/reports/clock_report.txt
	@status=0; \
	$(PYTHON) scripts/handoff_excerpts.py --reports $(HANDOFF_BAD)/reports --cases $(HANDOFF_CASES) \
	  --run bad --commit 0000000 --out $(HANDOFF_BAD)/excerpts > $(HANDOFF_BAD)/check.log 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q '^EXCERPT FAIL: .*no verdict' $(HANDOFF_BAD)/check.log \
	    && [ ! -e $(HANDOFF_BAD)/excerpts ]; then \
	  cat $(HANDOFF_BAD)/check.log; \
	  echo "handoff_excerpts.py rejected the clock report without a verdict and wrote nothing, as it must"; \
	else \
	  cat $(HANDOFF_BAD)/check.log; \
	  echo "handoff_excerpts.py did not reject the clock report without a verdict"; exit 1; \
	fi
