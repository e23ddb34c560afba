# checks on the routed databases
# they read the results folders named here and write only under build/checks,
# with two threads so that reruns give the same figures
CHECKS = build/checks
CHECK_THREADS = 2
CHECK_TIMEOUT = 3600
CHECK_MF_RESULTS ?= $(MF_RESULTS)
CHECK_TOP_RESULTS ?= $(TOP_RESULTS)

# flat timing
# the chip's netlist with the partition's netlist in place of its views, both
# levels' parasitics, one corner and one mode a session
# The netlists and parasitics are those of the levels' sign-off runs, which
# extract every net of the final database at each corner: the flow's own
# 6_final.spef left out the loads of 49 drivers (run 35).
FLAT_TOP_SIGNOFF ?= build/signoff/savaii_eq_full
FLAT_MF_SIGNOFF ?= build/signoff/eq_mf_full
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_MF_NETLIST ?= $(FLAT_MF_SIGNOFF)/layout/final.v
flat_corner_slow = slow_1p08V_125C
flat_corner_fast = fast_1p32V_m40C
FLAT_FUNC_SDC ?= constraints/savaii_eq_func.sdc
FLAT_SHIFT_SDC ?= constraints/savaii_eq_shift.sdc

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/flat_timing*
	@status=0; \
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(FLAT_FUNC_SDC) || echo $(FLAT_SHIFT_SDC)); \
	  for corner in slow fast; do \
	    echo "flat timing, $$mode mode, $$corner corner"; \
	    name=$$([ $$corner = slow ] && echo $(flat_corner_slow) || echo $(flat_corner_fast)); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc FLAT_OUT=$(CHECKS) FLOW_HOME=$(FLOW_HOME) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$name.spef \
	    FLAT_MF_NETLIST=$(FLAT_MF_NETLIST) FLAT_MF_SPEF=$(FLAT_MF_SIGNOFF)/parasitics/$$name.spef \
	    timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	      > $(CHECKS)/flat_timing_$${mode}_$${corner}.log 2>&1 || status=1; \
	    test -s $(CHECKS)/flat_timing_$${mode}_$${corner}.result || { \
	      echo "$$mode $$corner - - - - - -" > $(CHECKS)/flat_timing_$${mode}_$${corner}.result; \
	      echo "fail $$mode $$corner no result, see flat_timing_$${mode}_$${corner}.log" >> $(CHECKS)/flat_timing_$${mode}_$${corner}.result; \
	      status=1; }; \
	  done; \
	done; \
	{ printf "%-6s %-5s %-6s %9s %11s %8s  %s\n" mode corner check "WNS (ns)" "TNS (ns)" failing "worst path"; \
	  awk '!/^fail/ { printf "%-6s %-5s %-6s %9s %11s %8s  %s to %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 }' $(CHECKS)/flat_timing_*.result; \
	  echo; \
	  grep -h '^fail' $(CHECKS)/flat_timing_*.result || true; \
	} > $(CHECKS)/flat_timing.txt; \
	cat $(CHECKS)/flat_timing.txt; \
	if [ $$status -ne 0 ]; then echo "flat-timing: failed"; exit 1; fi; \
	echo "flat-timing: passed"

# targets
# layout targets once on each database, then the clock tree at each corner,
# every session run before the verdict. The chip's sessions read the
# partition's insertion from the last partition run, so check-targets runs the
# partition first.
CHECK_MF_STAGE ?= 6_final
CHECK_TOP_STAGE ?= 6_final
CHECK_MF_ORFS = $(MF_ORFS) NUM_CORES=$(CHECK_THREADS) WORK_HOME=$(CHECKS)/work/eq_mf CHECK_OUT=$(CHECKS) \
  RESULTS_DIR=$(abspath $(CHECK_MF_RESULTS)) CHECK_ODB=$(CHECK_MF_STAGE).odb
CHECK_TOP_ORFS = $(TOP_ORFS) NUM_CORES=$(CHECK_THREADS) WORK_HOME=$(CHECKS)/work/savaii_eq CHECK_OUT=$(CHECKS) \
  RESULTS_DIR=$(abspath $(CHECK_TOP_RESULTS)) CHECK_ODB=$(CHECK_TOP_STAGE).odb \
  EQ_MF_VIEWS=$(CHECK_MF_RESULTS) CHECK_PARTITION_STAGE=$(CHECK_MF_STAGE) \
  $(if $(CHECK_TOP_SPEF),CHECK_SPEF=$(abspath $(CHECK_TOP_SPEF))) CHECK_ESTIMATE=$(CHECK_ESTIMATE)

define check_targets
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/targets_$(1).txt $(if $(filter eq_mf,$(1)),$(CHECKS)/insertion_eq_mf_*.txt)
	@status=0; \
	timeout $(CHECK_TIMEOUT) $(2) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=targets_layout || status=1; \
	for corner in slow fast; do \
	  timeout $(CHECK_TIMEOUT) $(2) run RUN_SCRIPT=scripts/check_targets.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=targets_clocks_$$corner || status=1; \
	done; \
	logs=$(CHECKS)/work/$(1)/logs/ihp-sg13g2/$(1)/base; \
	for log in targets_layout targets_clocks_slow targets_clocks_fast; do \
	  echo "$$log"; \
	  grep -E '^(ok|FAIL|info|open) ' $$logs/$$log.log || echo "FAIL no result in $$log.log"; \
	done > $(CHECKS)/targets_$(1).txt; \
	if [ $$status -ne 0 ]; then echo "check-targets-$(1): failed"; exit 1; fi; \
	echo "check-targets-$(1): passed"
endef

.PHONY: check-targets check-targets-eq_mf check-targets-savaii_eq
check-targets-eq_mf:
	$(call check_targets,eq_mf,$(CHECK_MF_ORFS))
check-targets-savaii_eq:
	$(call check_targets,savaii_eq,$(CHECK_TOP_ORFS))
check-targets:
	@status=0; \
	$(MAKE) --no-print-directory check-targets-eq_mf || status=1; \
	$(MAKE) --no-print-directory check-targets-savaii_eq || status=1; \
	exit $$status

# SRAM read paths at the slow corner, on a sign-off run's layout and parasitics
SRAM_SIGNOFF_eq_mf ?= build/signoff/eq_mf_full
SRAM_SIGNOFF_savaii_eq ?= build/signoff/savaii_eq_full
SRAM_SDC_eq_mf ?= constraints/eq_mf_func.sdc
SRAM_SDC_savaii_eq ?= constraints/savaii_eq_func.sdc
.PHONY: sram-read-slack-eq_mf sram-read-slack-savaii_eq
sram-read-slack-eq_mf sram-read-slack-savaii_eq: sram-read-slack-%:
	@mkdir -p $(CHECKS)
	set -o pipefail; SRAM_LEVEL=$* SIGNOFF_OUT=$(SRAM_SIGNOFF_$*) SRAM_SDC=$(SRAM_SDC_$*) EQ_MF_VIEWS=$(MF_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/sram_read_slack.tcl \
	  2>&1 | tee $(CHECKS)/sram_read_slack_$*.log

# next state of the feedforward tap update against the rtl, on the chip's
# synthesized netlist
.PHONY: equiv-dfe-update
equiv-dfe-update:
	@mkdir -p $(CHECKS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(CHECKS)/equiv_dfe_update.v
	EQUIV_NETLIST=$(CHECKS)/equiv_dfe_update.v FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  timeout $(CHECK_TIMEOUT) yosys -q -l $(CHECKS)/equiv_dfe_update.log -c scripts/equiv_dfe_update.tcl
