# Own checks: reset from X, arrival-capture latency, scan shift

PYTHON ?= python3
VERILATOR ?= verilator
CHECKS_BUILD := build/checks

.PHONY: fourstate fourstate-bad capture-latency-bad scan-sim scan-sim-bad

# Four-state reset simulation in Icarus, with --replace RTL=COPY in FOURSTATE_FLAGS to try a copy
FOURSTATE_FLAGS ?=

fourstate:
	$(PYTHON) scripts/fourstate_sim.py --out $(CHECKS_BUILD)/fourstate $(FOURSTATE_FLAGS)

# It must reject the output port with the reset of its slot register removed
FOURSTATE_BAD := $(CHECKS_BUILD)/fourstate_bad

fourstate-bad:
	$(PYTHON) tests/cases/fourstate_bad/remove_reset.py rtl/difrx_port.sv slot $(FOURSTATE_BAD)/difrx_port.sv
	@status=0; \
	$(PYTHON) scripts/fourstate_sim.py --out $(FOURSTATE_BAD) $(FOURSTATE_FLAGS) \
	  --replace rtl/difrx_port.sv=$(FOURSTATE_BAD)/difrx_port.sv > $(FOURSTATE_BAD)/check.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FOURSTATE FAIL: .*stream unknown' $(FOURSTATE_BAD)/check.log; then \
	  grep '^FOURSTATE FAIL' $(FOURSTATE_BAD)/check.log; \
	  echo "fourstate_sim.py rejected the port without a slot reset, as it must"; \
	else \
	  cat $(FOURSTATE_BAD)/check.log; echo "fourstate_sim.py did not reject the port without a slot reset"; exit 1; \
	fi

# The capture-latency assertion must stop a bench run whose arrival capture is one cycle late
LATENCY_BAD := $(CHECKS_BUILD)/latency_bad
LATENCY_BAD_RTL = $(subst rtl/difrx_parser.sv,$(LATENCY_BAD)/difrx_parser.sv,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LATENCY_BAD_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                      tb/cells/sg13g2_mux2_2.v tb/cells/sg13g2_slgcp_1.v

capture-latency-bad:
	@mkdir -p $(LATENCY_BAD)
	sed 's/^  assign capture_load = header_beat;$$/  always_ff @(posedge clk) capture_load <= header_beat;/' \
	  rtl/difrx_parser.sv > $(LATENCY_BAD)/difrx_parser.sv
	@if cmp -s rtl/difrx_parser.sv $(LATENCY_BAD)/difrx_parser.sv; then echo "capture_load assignment not found"; exit 1; fi
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module difrx_tb --Mdir $(LATENCY_BAD)/obj \
	  -o difrx_tb $(LATENCY_BAD_MODELS) $(LATENCY_BAD_RTL) tb/difrx_tb.sv > $(LATENCY_BAD)/build.log 2>&1 \
	  || { tail -20 $(LATENCY_BAD)/build.log; exit 1; }
	@status=0; \
	$(LATENCY_BAD)/obj/difrx_tb +test=workload +period_ns=9.708 > $(LATENCY_BAD)/workload.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Assertion failed.*arrival capture' $(LATENCY_BAD)/workload.log; then \
	  grep -m1 'Assertion failed' $(LATENCY_BAD)/workload.log; \
	  echo "the capture-latency assertion stopped the late capture, as it must"; \
	else \
	  tail -5 $(LATENCY_BAD)/workload.log; echo "the late capture ran without an assertion failure"; exit 1; \
	fi

# Scan shift on the netlist of the placed design
SCAN_SIM_ODB ?= $(BUILD_DIR)/place/$(DESIGN).odb
SCAN_NETLIST := $(CHECKS_BUILD)/scan/difrx.v

$(SCAN_NETLIST): $(SCAN_SIM_ODB) scripts/scan_shift_sim.py
	$(PYTHON) scripts/scan_shift_sim.py --odb $< --out $(@D) --write-only

scan-sim: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_SIM_ODB) --netlist $< --out $(CHECKS_BUILD)/scan

# It must reject the same netlist with one flop of chain 5 bypassed
SCAN_BAD := $(CHECKS_BUILD)/scan_bad

scan-sim-bad: $(SCAN_NETLIST)
	$(PYTHON) tests/cases/scan_bad/damage.py $< $(SCAN_BAD)/difrx.v
	@status=0; \
	$(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_SIM_ODB) --netlist $(SCAN_BAD)/difrx.v \
	  --out $(SCAN_BAD) > $(SCAN_BAD)/check.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^SCAN FAIL' $(SCAN_BAD)/check.log; then \
	  grep -E '^(FAIL|SCAN FAIL)' $(SCAN_BAD)/check.log; \
	  echo "scan_shift_sim.py rejected the broken chain, as it must"; \
	else \
	  cat $(SCAN_BAD)/check.log; echo "scan_shift_sim.py did not reject the broken chain"; exit 1; \
	fi
