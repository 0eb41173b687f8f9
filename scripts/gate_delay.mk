# Gate-level simulation with SDF delays of a final database against its RTL: stall resets
# (GATE_MODE stall) or PORT_CTRL writes that clear the enable bit and set the reset bit
# (GATE_MODE ctrl) stepped across an sclk edge on both sample ports, at the slow and the fast corner

GATE_ODB ?= $(BUILD_DIR)/final/$(DESIGN).odb
# The shift ECO stage's last extraction is that of the final database
GATE_SPEF_DIR ?= $(BUILD_DIR)/eco_shift
GATE_RTL_DIR ?= .
GATE_CASE ?= stopstart
GATE_OUT ?= build/gate_delay
GATE_CORNERS = slow fast
# Simulations per corner; both corners run side by side within GATE_JOBS processes
GATE_SHARES ?= 4
GATE_JOBS ?= 8
# OpenROAD sessions of the two corners run side by side
GATE_THREADS ?= 4

GATE_MODE ?= stall
GATE_RUNS ?= $(GATE_OUT)/runs
# Bench arguments as name=value, and a netlist mutant for a bad run
GATE_PLUSARGS ?=
GATE_PREPARE_ARGS ?=

GATE_SDF_DIR ?= $(GATE_OUT)/sdf
GATE_SRC = $(GATE_OUT)/src
GATE_SDF = $(GATE_CORNERS:%=$(GATE_SDF_DIR)/$(DESIGN)_%.sdf)
GATE_NETLIST = $(GATE_SDF_DIR)/$(DESIGN).v
GATE_VVP = $(GATE_OUT)/difrx_gate_delay.vvp
GATE_BENCH = gate_level/difrx_gate_delay_tb.sv

.PHONY: gate-sdf gate-delay-compile gate-delay-sim gate-delay-probe

# SDF and crossing delays of one corner; the slow corner's session also writes the netlist
define gate_corner
$(GATE_SDF_DIR)/$(DESIGN)_$(1).sdf: $(GATE_ODB) $(GATE_SPEF_DIR)/$(1).spef scripts/gate_sdf.tcl scripts/gate_crossings.tcl
	@mkdir -p $$(@D)
	@echo "gate-sdf: $(1) corner"
	@cd $(CURDIR) && THREADS=$(GATE_THREADS) STAGE_DIR=$$(@D) GATE_CORNER=$(1) GATE_ODB=$(GATE_ODB) \
	  GATE_SPEF=$(GATE_SPEF_DIR)/$(1).spef GATE_SDF=$$@ GATE_NETLIST=$(if $(filter slow,$(1)),$(GATE_NETLIST)) \
	  $(OPENROAD) scripts/gate_sdf.tcl > $$(@D)/sdf_$(1).log 2>&1 || { tail -n 30 $$(@D)/sdf_$(1).log; exit 1; }
	@cd $(CURDIR) && THREADS=$(GATE_THREADS) STAGE_DIR=$$(@D) GATE_CORNER=$(1) GATE_ODB=$(GATE_ODB) \
	  GATE_SPEF=$(GATE_SPEF_DIR)/$(1).spef GATE_REPORT=$(GATE_SDF_DIR)/$(DESIGN)_$(1).crossings \
	  $(OPENROAD) scripts/gate_crossings.tcl > $$(@D)/crossings_$(1).log 2>&1 || { tail -n 30 $$(@D)/crossings_$(1).log; exit 1; }
endef
$(foreach corner,$(GATE_CORNERS),$(eval $(call gate_corner,$(corner))))

$(GATE_NETLIST): $(GATE_SDF_DIR)/$(DESIGN)_slow.sdf

gate-sdf: $(GATE_SDF)

# Kit models fixed for Icarus, the netlist in groups under a new top name, the RTL, probes and the
# per-corner SDF as Icarus takes it
GATE_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GATE_RTL_DIR)/design.json)

$(GATE_SRC)/sources.f: $(GATE_SDF) $(GATE_NETLIST) scripts/gate_delay_prepare.py $(GATE_RTL_DIR)/design.json \
                       $(GATE_RTL:%=$(GATE_RTL_DIR)/%)
	$(PYTHON) scripts/gate_delay_prepare.py --netlist $(GATE_NETLIST) --rtl-dir $(GATE_RTL_DIR) \
	  --slow-sdf $(GATE_SDF_DIR)/$(DESIGN)_slow.sdf --fast-sdf $(GATE_SDF_DIR)/$(DESIGN)_fast.sdf --out $(GATE_SRC) \
	  $(GATE_PREPARE_ARGS)

$(GATE_VVP): $(GATE_SRC)/sources.f $(GATE_BENCH)
	iverilog -g2012 -gspecify -I $(GATE_SRC) -s difrx_gate_delay_tb -o $@ $(GATE_BENCH) $$(cat $<) \
	  > $(GATE_OUT)/compile.log 2>&1 || { grep -v 'Timing checks are not supported' $(GATE_OUT)/compile.log | tail -n 30; exit 1; }

gate-delay-compile: $(GATE_VVP)

# Both corners, each offset list split over GATE_SHARES simulations; fails on any failing edge,
# watch violation, missing stall reset or write, or run that did not end
gate-delay-sim: $(GATE_VVP)
	$(PYTHON) scripts/gate_delay_run.py --vvp $(GATE_VVP) --src $(GATE_SRC) --case $(GATE_RTL_DIR)/tests/cases/$(GATE_CASE) \
	  --corners $(GATE_CORNERS) --shares $(GATE_SHARES) --jobs $(GATE_JOBS) --out $(GATE_RUNS) --mode $(GATE_MODE) \
	  $(GATE_PLUSARGS:%=--plusarg %)

# Whether Icarus runs the cells' timing checks: a setup violation on a kit flip-flop
gate-delay-probe:
	$(PYTHON) scripts/gate_delay_probe.py --out build/gate_delay/probe

# ---------------------------------------------------------------------------
# Own checks on the final layout: stall resets and PORT_CTRL writes must pass at both corners

GATE_CHECKS = build/checks/gate_delay
.PHONY: gate-delay-stall gate-delay-ctrl gate-delay-ctrl-bad

gate-delay-stall: $(BUILD_DIR)/final/$(DESIGN).gds
	@out=$(GATE_CHECKS)/stall; status=0; mkdir -p $$out; \
	$(MAKE) --no-print-directory gate-delay-sim GATE_OUT=$$out > $$out/make.log 2>&1 || status=$$?; \
	tail -n 3 $$out/make.log; \
	if [ $$status -ne 0 ] || ! grep -q '^GATE DELAY PASS' $$out/make.log; then exit 1; fi

# The writes share the SDF, sources and bench of the stall run (design review F7). The bad run
# moves each port's h3 registers onto the port reset in the netlist, so the last stage's sample
# loses its data at the edge where the pins still show it, and needs only the fast corner and a
# few offsets to fail.
GATE_CTRL_STEPS = fine_step=10 fine_margin=100

gate-delay-ctrl: $(BUILD_DIR)/final/$(DESIGN).gds
	@out=$(GATE_CHECKS)/ctrl; status=0; mkdir -p $$out; \
	$(MAKE) --no-print-directory gate-delay-sim GATE_OUT=$(GATE_CHECKS)/stall GATE_RUNS=$$out/runs GATE_MODE=ctrl \
	  GATE_PLUSARGS='$(GATE_CTRL_STEPS)' > $$out/make.log 2>&1 || status=$$?; \
	grep -E '^(slow|fast)' $$out/make.log; tail -n 1 $$out/make.log; \
	if [ $$status -ne 0 ] || ! grep -q '^GATE DELAY PASS' $$out/make.log; then exit 1; fi

# The bad run takes the fast corner alone, so the stall run's SDF of both corners is made first
gate-delay-ctrl-bad: $(BUILD_DIR)/final/$(DESIGN).gds
	@out=$(GATE_CHECKS)/ctrl_bad; status=0; rm -rf $$out/src $$out/*.vvp; mkdir -p $$out; \
	$(MAKE) --no-print-directory gate-sdf GATE_OUT=$(GATE_CHECKS)/stall > $$out/sdf.log 2>&1 \
	  || { tail -n 20 $$out/sdf.log; echo "no SDF for the bad run"; exit 1; }; \
	$(MAKE) --no-print-directory gate-delay-sim GATE_OUT=$$out GATE_SDF_DIR=$(GATE_CHECKS)/stall/sdf \
	  GATE_PREPARE_ARGS='--mutant h3-port-reset' GATE_MODE=ctrl GATE_CORNERS=fast GATE_SHARES=1 \
	  GATE_PLUSARGS='coarse_span=0 fine_step=100 fine_margin=0' > $$out/make.log 2>&1 || status=$$?; \
	tail -n 3 $$out/make.log; \
	if [ $$status -ne 0 ] && grep -q '^mutant: 72 h3 registers on the port reset' $$out/make.log \
	    && grep -q '^GATE DELAY FAIL: [1-9][0-9]* failing edges, .* 0 broken runs' $$out/make.log \
	    && grep -qE '^GATE FAIL port [ab] corner fast: offset -?[0-9]+ ps edge 2 +at [0-9]+ ps: gate 1/00000000/' $$out/runs/summary.txt; then \
	  echo "the h3 mutant shows valid 1 with data 0 at the edge after a PORT_CTRL write's reset, as it should"; \
	else \
	  echo "the h3 mutant did not fail the PORT_CTRL write run as expected"; exit 1; \
	fi
