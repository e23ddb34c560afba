# four-state reset simulation of the chip rtl
RESET_SIM_SOURCES ?= $(SAVAII_EQ_SOURCES)
RESET_SIM_WORK ?= build/sims/reset

.PHONY: reset-sim
reset-sim:
	scripts/reset_sim.sh $(RESET_SIM_WORK) $(RESET_SIM_SOURCES)

# unit simulations: the partition's bank swap at its ports, and the register
# ring's core side split by RING_RST_N at a core edge
UNIT_MF_SOURCES ?= $(EQ_MF_SOURCES)
UNIT_RING_SOURCES ?= $(SAVAII_EQ_SOURCES)
UNIT_MF_WORK ?= build/sims/unit_mf
UNIT_RING_WORK ?= build/sims/unit_ring

.PHONY: unit-sim unit-sim-mf unit-sim-ring
unit-sim-mf:
	scripts/unit_sim.sh mf $(UNIT_MF_WORK) $(UNIT_MF_SOURCES)
unit-sim-ring:
	scripts/unit_sim.sh ring $(UNIT_RING_WORK) $(UNIT_RING_SOURCES)
unit-sim:
	@status=0; \
	$(MAKE) --no-print-directory unit-sim-mf || status=1; \
	$(MAKE) --no-print-directory unit-sim-ring || status=1; \
	exit $$status

# shift simulation of the routed netlists
# the flow builds the routed databases first unless their results are taken
# from elsewhere, and the chip's stage can be set apart while it is not routed
ROUTED_MF_RESULTS ?= $(MF_RESULTS)
ROUTED_TOP_RESULTS ?= $(TOP_RESULTS)
ROUTED_CHIP_STAGE ?= 6_final
ROUTED_SHIFT_WORK ?= build/sims/scan_shift_routed
routed_databases = $(if $(filter $(MF_RESULTS),$(ROUTED_MF_RESULTS)),final-eq_mf) \
  $(if $(filter $(TOP_RESULTS),$(ROUTED_TOP_RESULTS)),final-savaii_eq)

.PHONY: scan-shift-routed
scan-shift-routed: $(routed_databases)
	FLOW_HOME=$(FLOW_HOME) SCAN_STAGE=6_final SCAN_CHIP_STAGE=$(ROUTED_CHIP_STAGE) \
	  scripts/scan_shift.sh $(ROUTED_MF_RESULTS) $(ROUTED_TOP_RESULTS) $(ROUTED_SHIFT_WORK) $(NUM_CORES)

# slicer error step at every tap swap, bit-exact model over the verification channels
.PHONY: swap-steps
swap-steps:
	$(PYTHON_EXE) model/swap_steps.py --jobs $(NUM_CORES)
