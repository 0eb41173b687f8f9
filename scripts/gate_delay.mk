# Gate-level simulation with SDF delays of a release's final database against its own RTL: stall
# resets (GATE_MODE stall) or PORT_CTRL writes that clear the enable bit and set the reset bit
# (GATE_MODE ctrl) stepped across an sclk edge on both sample ports, at the slow and the fast corner

GATE_ODB ?= $(ECO_DIR)/final/$(DESIGN).odb
GATE_SPEF_DIR ?= $(dir $(GATE_ODB))../extract
GATE_RTL_DIR ?= $(ECO_DIR)/src
GATE_CASE ?= stopstart
GATE_OUT ?= build/gate_delay/$(ECO_NAME)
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
$(GATE_SRC)/sources.f: $(GATE_SDF) $(GATE_NETLIST) scripts/gate_delay_prepare.py $(GATE_RTL_DIR)/design.json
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
