# Trace of sb_stream's clock-to-output from release 1.1 to 1.2, and its figure in release 1.3

TRACE_DIR = build/trace/sb_stream
TRACE_NET = eco1_q_2
TRACE_NEIGHBOURS = eco1_net_12 net12910
TRACE_THREADS ?= 1
TRACE_CORNERS = slow fast
TRACE_CASES = release11 release12 release12_no_eco1_net_12 release12_no_new_neighbours release12_q_net_of_release11 \
              release13

.PHONY: sb-stream-trace

trace_build = $(if $(filter release11,$(1)),$(ECO_DIR),$(if $(filter release13,$(1)),$(ECO3_DIR),$(ECO2_DIR)))
trace_odb = $(call trace_build,$(1))/final/$(DESIGN).odb
trace_spef = $(if $(filter release11 release12 release13,$(1)),$(call trace_build,$(1))/extract/$(2).spef,$(TRACE_DIR)/spef/$(1)_$(2).spef)

# Release 1.2's parasitics with the path's Q net edited, one file a case and corner
$(TRACE_DIR)/spef/release12_no_eco1_net_12_%.spef: $(ECO2_DIR)/extract/%.spef scripts/sb_stream_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sb_stream_spef.py drop --spef $< --net $(TRACE_NET) --aggressor eco1_net_12 --out $@

$(TRACE_DIR)/spef/release12_no_new_neighbours_%.spef: $(ECO2_DIR)/extract/%.spef scripts/sb_stream_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sb_stream_spef.py drop --spef $< --net $(TRACE_NET) $(TRACE_NEIGHBOURS:%=--aggressor %) --out $@

$(TRACE_DIR)/spef/release12_q_net_of_release11_%.spef: $(ECO2_DIR)/extract/%.spef $(ECO_DIR)/extract/%.spef scripts/sb_stream_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sb_stream_spef.py replace --spef $< --net $(TRACE_NET) --from $(ECO_DIR)/extract/$*.spef --out $@

$(TRACE_DIR)/couplings.txt: $(foreach corner,$(TRACE_CORNERS),$(ECO_DIR)/extract/$(corner).spef $(ECO2_DIR)/extract/$(corner).spef) scripts/sb_stream_spef.py
	@mkdir -p $(@D)
	for corner in $(TRACE_CORNERS); do \
	  echo "corner $$corner, release 1.2 against release 1.1"; \
	  $(PYTHON) scripts/sb_stream_spef.py couplings --spef $(ECO2_DIR)/extract/$$corner.spef --net $(TRACE_NET) \
	    --against $(ECO_DIR)/extract/$$corner.spef; \
	  $(PYTHON) scripts/sb_stream_spef.py couplings --spef $(ECO_DIR)/extract/$$corner.spef --net $(TRACE_NET) | sed -n 1p; \
	done > $@.new
	mv $@.new $@

# Routes of the Q net and its new neighbours in both releases' DEFs, and which of them the ECO
# routed again
$(TRACE_DIR)/routes.txt: $(ECO_DIR)/final/$(DESIGN).def $(ECO2_DIR)/final/$(DESIGN).def $(ECO2_DIR)/place/rerouted_nets.txt
	@mkdir -p $(@D)
	for net in $(TRACE_NET) $(TRACE_NEIGHBOURS); do \
	  if grep -qx "$$net" $(ECO2_DIR)/place/rerouted_nets.txt; then echo "$$net routed again by the ECO"; \
	  else echo "$$net kept by the ECO"; fi; \
	  for def in $(ECO_DIR)/final/$(DESIGN).def $(ECO2_DIR)/final/$(DESIGN).def; do \
	    echo "$$def"; \
	    awk -v start="    - $$net " 'index($$0, start) == 1 { found = 1 } found { print } found && /;$$/ { exit }' $$def \
	      | grep . || { echo "$$net is not in $$def"; exit 1; }; \
	  done; \
	done > $@.new
	mv $@.new $@

# One timing session a case
define trace_case
$$(TRACE_DIR)/$(1)/figures.txt: scripts/sb_stream_trace.tcl flow/common.tcl constraints/common.tcl $$(SDC_FUNC) \
                                $(call trace_odb,$(1)) $(call trace_spef,$(1),slow) $(call trace_spef,$(1),fast)
	@mkdir -p $$(@D)
	TRACE_LABEL=$(1) TRACE_OUT=$$(@D) TRACE_ODB=$(call trace_odb,$(1)) THREADS=$$(TRACE_THREADS) \
	  TRACE_SLOW_SPEF=$(call trace_spef,$(1),slow) TRACE_FAST_SPEF=$(call trace_spef,$(1),fast) \
	  openroad -exit -no_init scripts/sb_stream_trace.tcl > $$(@D)/trace.log 2>&1 || { tail -n 20 $$(@D)/trace.log; exit 1; }
	@grep -q '^TRACE DONE $(1)$$$$' $$(@D)/trace.log || { tail -n 20 $$(@D)/trace.log; echo "$(1) stopped early"; exit 1; }
endef
$(foreach case,$(TRACE_CASES),$(eval $(call trace_case,$(case))))

sb-stream-trace: $(TRACE_DIR)/couplings.txt $(TRACE_DIR)/routes.txt $(TRACE_CASES:%=$(TRACE_DIR)/%/figures.txt)
	@cat $(TRACE_DIR)/couplings.txt
	@$(PYTHON) scripts/sb_stream_table.py $(TRACE_CASES:%=$(TRACE_DIR)/%/figures.txt)

# The trace must stop when a net of the path has no parasitics: here the Q net's section is left
# out of the fast corner's SPEF
TRACE_BAD = $(TRACE_DIR)/bad

$(TRACE_BAD)/fast.spef: $(ECO2_DIR)/extract/fast.spef scripts/sb_stream_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sb_stream_spef.py remove --spef $< --net $(TRACE_NET) --out $@

.PHONY: sb-stream-trace-bad
sb-stream-trace-bad: $(TRACE_BAD)/fast.spef scripts/sb_stream_trace.tcl
	@if TRACE_LABEL=bad TRACE_OUT=$(TRACE_BAD) TRACE_ODB=$(call trace_odb,release12) THREADS=$(TRACE_THREADS) \
	    TRACE_SLOW_SPEF=$(ECO2_DIR)/extract/slow.spef TRACE_FAST_SPEF=$< \
	    openroad -exit -no_init scripts/sb_stream_trace.tcl > $(TRACE_BAD)/trace.log 2>&1; then \
	  echo "the trace ran on a SPEF without $(TRACE_NET)"; exit 1; \
	elif grep -q '^ERROR sb_stream_trace: $(TRACE_NET) has no parasitics$$' $(TRACE_BAD)/trace.log; then \
	  grep '^ERROR' $(TRACE_BAD)/trace.log; echo "the trace stopped on the missing $(TRACE_NET), as it must"; \
	else \
	  tail -n 20 $(TRACE_BAD)/trace.log; echo "the trace failed for another reason"; exit 1; \
	fi
