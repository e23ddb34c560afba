# full sign-off
# Every item runs whatever the ones before it gave, so that one run reports
# them all. The target fails unless every item passed, and SIGNOFF OPEN counts
# as not passed.
SIGNOFF_REPORT ?= build/signoff
SIGNOFF_MAKE ?= $(MAKE) --no-print-directory

# items, in waves
# The items of a wave run side by side, each with the threads given after its
# @, and a wave starts once the one before it has ended. The partition comes
# first; its sign-off, targets and ECO then run beside the chip's flow, and the
# chip's sign-off, its ECO and the checks on both routed levels come next.
# Flat timing, the chip's SRAM read paths and the hand-off views read the
# sign-off runs' netlists and parasitics, so they come last.
# Reruns give the same figures, since every item's thread count is fixed here.
SIGNOFF_WAVE1 ?= views-eq_mf@8 reset-sim@1 swap-steps@4
SIGNOFF_WAVE2 ?= final-savaii_eq@8 signoff-eq_mf@3 $(SIGNOFF_ECO_PARTITION) check-targets-eq_mf@1
SIGNOFF_WAVE3 ?= signoff-savaii_eq@6 $(SIGNOFF_ECO_CHIP) scan-shift-routed@2 check-targets-savaii_eq@1 \
  sram-read-slack-eq_mf@1 equiv-dfe-update@1
SIGNOFF_WAVE4 ?= flat-timing@1 sram-read-slack-savaii_eq@1 handoff@2
SIGNOFF_ITEMS = $(SIGNOFF_WAVE1) --wave $(SIGNOFF_WAVE2) --wave $(SIGNOFF_WAVE3) --wave $(SIGNOFF_WAVE4)
SIGNOFF_IF_DEFINED = check-maps@1 signal-layers@1

# eco levels, each once its sign-off configuration exists; the partition's ECO
# is built inside its sign-off goal
SIGNOFF_ECO_PARTITION = $(if $(wildcard signoff/eq_mf_eco.toml),signoff-eq_mf_eco@4)
SIGNOFF_ECO_CHIP = $(if $(wildcard signoff/savaii_eq_eco.toml),signoff-savaii_eq_eco@6)

.PHONY: signoff
signoff:
	SIGNOFF_MAKE='$(SIGNOFF_MAKE)' scripts/signoff_all.sh $(SIGNOFF_REPORT) $(SIGNOFF_ITEMS) --if-defined $(SIGNOFF_IF_DEFINED)

# an eco's own explicit rule, with the database that it signs off as a
# prerequisite, takes precedence over this one
signoff-%_eco:
	signoff run signoff/$*_eco.toml -j $(NUM_CORES) --out build/signoff/$*_eco_full
