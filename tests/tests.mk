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

$(BENCH_BUILD)/obj/difrx_tb: design.json tb/difrx_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module difrx_tb --Mdir $(BENCH_BUILD)/obj \
	  -o difrx_tb $(BENCH_MODELS) $(BENCH_RTL) tb/difrx_tb.sv > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

# A run passes only when its last word from the bench is BENCH PASS
bench: $(BENCH_BUILD)/obj/difrx_tb
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  status=0; \
	  $(BENCH_BUILD)/obj/difrx_tb +test=$$run +period_ns=9.708 > $$log 2>&1 || status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed="$$failed $$run"; \
	  fi; \
	  printf '%-18s %6d ms  %s %s\n' $$run $$milliseconds "$${verdict:-no verdict}" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi
