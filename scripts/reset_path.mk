# Reset-domain paths from the port resets into the sample ports' output registers

.PHONY: reset-path-check reset-path-case

# The final database and the slow-corner SPEF of the shift ECO stage's last extraction by default. An
# empty RESET_PATH_SPEF takes the placement estimate, and RESET_PATH_NETLIST with an empty
# RESET_PATH_ODB reads a Verilog netlist instead of a database.
RESET_PATH_ODB ?= $(BUILD_DIR)/final/$(DESIGN).odb
RESET_PATH_NETLIST ?=
RESET_PATH_TOP ?= $(DESIGN)
RESET_PATH_SPEF ?= $(BUILD_DIR)/eco_shift/slow.spef
RESET_PATH_SDC ?= $(SDC_FUNC)
RESET_PATH_OUT ?= build/checks/reset_path

# The one register a port names as the point where its reset is taken in
RESET_PATH_CAPTURE ?= u_port_a.h3_valid u_port_b.h3_valid

# Reset requests, synchroniser registers and output ports of each sample port
RESET_PATH_PORTS ?= A B
RESET_PATH_A_STARTS ?= stall_request[0] config_request[0]
RESET_PATH_A_SYNC ?= u_sclk_a_rst.meta sclk_a_rst_sync_n
RESET_PATH_A_OUTPUTS ?= sa_data[*] sa_valid sa_stream
RESET_PATH_B_STARTS ?= stall_request[1] config_request[1]
RESET_PATH_B_SYNC ?= u_sclk_b_rst.meta sclk_b_rst_sync_n
RESET_PATH_B_OUTPUTS ?= sb_data[*] sb_valid sb_stream

RESET_PATH_SETTINGS = ODB NETLIST TOP SPEF SDC OUT CAPTURE PORTS \
  $(foreach port,$(RESET_PATH_PORTS),$(port)_STARTS $(port)_SYNC $(port)_OUTPUTS)

# One run into $(1), with the settings above and the overrides in $(2). The shell variable status
# keeps its exit code, and a run that ends without a verdict line counts as a failure.
define reset_path_run
mkdir -p $(1); \
status=0; \
$(foreach name,$(RESET_PATH_SETTINGS),RESET_PATH_$(name)='$(RESET_PATH_$(name))') $(2) \
  RESET_PATH_OUT=$(1) THREADS=2 openroad -exit -no_init scripts/reset_path_check.tcl \
  > $(1)/check.log 2>&1 || status=$$?; \
if ! grep -q '^RESET PATH \(PASS\|FAIL\)' $(1)/check.log; then \
  tail -n 20 $(1)/check.log; echo "RESET PATH FAIL: the check stopped before its verdict"; status=1; \
fi
endef

# A capture register that no reset path reaches means that the check saw nothing
reset-path-check:
	@$(call reset_path_run,$(RESET_PATH_OUT)); \
	sed -n '/^Reset paths of/,/^Check took/p' $(RESET_PATH_OUT)/check.log; \
	grep -E '^(ERROR|RESET PATH)' $(RESET_PATH_OUT)/check.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET PATH PASS' $(RESET_PATH_OUT)/check.log; then exit 1; fi; \
	for register in $(RESET_PATH_CAPTURE); do \
	  if ! grep -qP "\t$${register//./\\.}/D\t.*\tcapture\t" $(RESET_PATH_OUT)/reset_paths.txt; then \
	    echo "no reset path into the capture register $$register: the check saw nothing"; exit 1; fi; \
	done

# A small netlist of port A built the way the rule asks. The port reset clears the synchroniser
# and h2_valid, two stages before the output, and enters h3_valid only through its D input. The
# check must pass it with h3_valid named as the capture register, and fail that one endpoint
# without.
RESET_PATH_CASE = build/checks/reset_path_case
RESET_PATH_CASE_SETTINGS = RESET_PATH_ODB= RESET_PATH_NETLIST=tests/cases/reset_path/case.v \
  RESET_PATH_TOP=reset_path_case RESET_PATH_SPEF= RESET_PATH_SDC=tests/cases/reset_path/case.sdc RESET_PATH_PORTS=A

reset-path-case:
	@$(call reset_path_run,$(RESET_PATH_CASE)/good,$(RESET_PATH_CASE_SETTINGS) RESET_PATH_CAPTURE=u_port_a.h3_valid); \
	if [ $$status -ne 0 ] || ! grep -q '^RESET PATH PASS' $(RESET_PATH_CASE)/good/check.log; then \
	  cat $(RESET_PATH_CASE)/good/check.log; echo "reset_path_check.tcl failed the good case"; exit 1; \
	fi; \
	grep '^RESET PATH' $(RESET_PATH_CASE)/good/check.log; \
	$(call reset_path_run,$(RESET_PATH_CASE)/bad,$(RESET_PATH_CASE_SETTINGS) RESET_PATH_CAPTURE=); \
	if [ $$status -eq 1 ] && grep -q '^RESET PATH FAIL: port A 1 endpoints$$' $(RESET_PATH_CASE)/bad/check.log \
	    && grep -qP '\tu_port_a\.h3_valid/D\tA\tfeeder\thazard\t' $(RESET_PATH_CASE)/bad/reset_paths.txt; then \
	  grep '^RESET PATH' $(RESET_PATH_CASE)/bad/check.log; \
	  echo "reset_path_check.tcl passed the good case and, with no capture register named, rejected its h3_valid, as it must"; \
	else \
	  cat $(RESET_PATH_CASE)/bad/check.log; echo "reset_path_check.tcl did not reject h3_valid alone without a capture register"; exit 1; \
	fi
