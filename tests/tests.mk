# Testbench: generated cases and the runs of the bench

PYTHON ?= python3
VERILATOR ?= verilator

BENCH_BUILD := build/verif/bench
BENCH_RUNS := workload stopstart reset_chip reset_port_config reset_port_stall config_from_reset \
              overflow errors lock port_disable sizes stall_threshold store_steps store_messages \
              store_stall_late reset_stop_acquire store_lapping late_space late_rebase stall_old \
              stream_starve restart_ratio header_hold
BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                tb/cells/sg13g2_mux2_2.v tb/cells/sg13g2_slgcp_1.v

.PHONY: cases cases-check bench

cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) tests/test_cases_fresh.py

# $(call bench_build,BUILD,RTL) builds the bench on RTL into BUILD/obj
define bench_build
mkdir -p $(1)
$(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module difrx_tb --Mdir $(1)/obj \
  -o difrx_tb $(BENCH_MODELS) $(2) tb/difrx_tb.sv > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }
endef

$(BENCH_BUILD)/obj/difrx_tb: design.json tb/difrx_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	$(call bench_build,$(BENCH_BUILD),$(BENCH_RTL))

# $(call bench_runs,BUILD,RUNS,PLUSARGS) runs the bench built in BUILD/obj once for each run, with
# PLUSARGS, and logs each run into BUILD. A run passes only when its last word from the bench is
# BENCH PASS.
define bench_runs
@failed=""; \
for run in $(2); do \
  log=$(1)/$$run.log; \
  start=$$(date +%s%N); \
  status=0; \
  $(1)/obj/difrx_tb +test=$$run $(3) +period_ns=9.708 > $$log 2>&1 || status=$$?; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
    failed="$$failed $$run"; \
  fi; \
  printf '%-18s %6d ms  %s %s\n' $$run $$milliseconds "$${verdict:-no verdict}" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
done; \
if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi
endef

bench: $(BENCH_BUILD)/obj/difrx_tb
	$(call bench_runs,$(BENCH_BUILD),$(BENCH_RUNS),)

# ---------------------------------------------------------------------------
# Runs with the cubic resampler (FARROW_ORDER = 3). The top's default order is 2 and the bench
# overrides no parameter, so these runs build the bench on a copy of the top whose default is 3 and
# read their cases from tests/cases/order3/, which the generator makes with order 3.

ORDER3_BUILD := build/verif/order3
ORDER3_RUNS := workload stopstart sizes reset_port_stall
ORDER3_TOP := $(ORDER3_BUILD)/rtl/difrx.sv
ORDER3_RTL = $(subst rtl/difrx.sv,$(ORDER3_TOP),$(BENCH_RTL))

.PHONY: bench-order3 bench-order3-bad

$(ORDER3_TOP): rtl/difrx.sv
	mkdir -p $(@D)
	sed -E 's/^(  parameter int FARROW_ORDER = )[0-9]+$$/\13/' $< > $@
	@if [ "$$(grep -c '^  parameter int FARROW_ORDER = 3$$' $@)" != 1 ]; then \
	  echo "bench-order3: the FARROW_ORDER default of rtl/difrx.sv was not found"; rm -f $@; exit 1; fi

$(ORDER3_BUILD)/obj/difrx_tb: $(ORDER3_TOP) design.json tb/difrx_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	$(call bench_build,$(ORDER3_BUILD),$(ORDER3_RTL))

bench-order3: $(ORDER3_BUILD)/obj/difrx_tb
	$(call bench_runs,$(ORDER3_BUILD),$(ORDER3_RUNS),+cases=tests/cases/order3)

# Each sed script in tests/cases/order3_bad/ makes one fault in a copy of the Farrow resampler,
# which the order-3 runs must catch: some run must end in BENCH FAIL. A script that changes
# nothing, a build that fails or a fault that every run passes fails the check.
ORDER3_BAD := build/verif/order3_bad
ORDER3_FAULTS := $(basename $(notdir $(wildcard tests/cases/order3_bad/*.sed)))

bench-order3-bad: $(ORDER3_TOP)
	@if [ -z "$(ORDER3_FAULTS)" ]; then echo "bench-order3-bad: no fault in tests/cases/order3_bad"; exit 1; fi
	@status=0; \
	for fault in $(ORDER3_FAULTS); do \
	  folder=$(ORDER3_BAD)/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	  sed -f tests/cases/order3_bad/$$fault.sed rtl/difrx_farrow.sv > $$folder/difrx_farrow.sv; \
	  if cmp -s rtl/difrx_farrow.sv $$folder/difrx_farrow.sv; then \
	    echo "FAIL  $$fault: the script changes nothing in rtl/difrx_farrow.sv"; status=1; continue; fi; \
	  rtl="$$(echo '$(ORDER3_RTL)' | sed "s|rtl/difrx_farrow.sv|$$folder/difrx_farrow.sv|")"; \
	  if ! $(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module difrx_tb --Mdir $$folder/obj \
	       -o difrx_tb $(BENCH_MODELS) $$rtl tb/difrx_tb.sv > $$folder/build.log 2>&1; then \
	    echo "FAIL  $$fault: the bench does not build ($$folder/build.log)"; status=1; continue; fi; \
	  caught=""; \
	  for run in $(ORDER3_RUNS); do \
	    $$folder/obj/difrx_tb +test=$$run +cases=tests/cases/order3 +period_ns=9.708 > $$folder/$$run.log 2>&1 || true; \
	    if grep -q '^BENCH FAIL' $$folder/$$run.log; then caught="$$caught $$run"; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "caught  $$fault by$$caught"; \
	  else echo "FAIL  $$fault: every order-3 run passes"; status=1; fi; \
	done; \
	exit $$status
