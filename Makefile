SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 4
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
WORK = build/flow

design_files = $(shell $(PYTHON_EXE) -c 'import glob, json, sys; print(" ".join(name for entry in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(entry))))' $(1) 2>/dev/null)
EQ_MF_SOURCES ?= $(call design_files,designs/eq_mf.json)
SAVAII_EQ_SOURCES ?= $(call design_files,design.json)
export EQ_MF_SOURCES SAVAII_EQ_SOURCES

.PHONY: FORCE
FORCE:

# content keys
# a stage reruns when the digest of its inputs and of its sections of config.mk
# changes, whatever the file dates say, so a key file is rewritten only then.
# The digest goes to a file of the shell's own, since make signoff runs goals
# side by side that share keys.
section = awk -v wanted="$(2)" '/^\# [a-z]+( [a-z]+)?$$/ { on = index(" " wanted " ", " " substr($$0, 3) " ") > 0 } on' $(1)
define key
	@mkdir -p $(dir $@); new=$@.new.$$$$; \
	{ cat $(1); $(call section,flow/$(2)/config.mk,$(3)); } | sha256sum > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

# eq_mf
MF = $(WORK)/eq_mf
MF_RESULTS = $(MF)/results/ihp-sg13g2/eq_mf/base
MF_ORFS = $(ORFS) DESIGN_CONFIG=flow/eq_mf/config.mk WORK_HOME=$(MF)

$(MF)/synth.key: FORCE
	$(call key,$(EQ_MF_SOURCES) constraints/eq_mf_flow.sdc,eq_mf,design synthesis)
$(MF)/synth.done: $(MF)/synth.key
	@test -n "$(EQ_MF_SOURCES)" || { echo "designs/eq_mf.json names no sources"; exit 1; }
	$(MF_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

$(MF)/floorplan.key: $(MF)/synth.done FORCE
	$(call key,$(MF_RESULTS)/1_2_yosys.v flow/eq_mf/floorplan.tcl flow/eq_mf/macros.tcl flow/eq_mf/fences.tcl flow/eq_mf/pins.tcl flow/eq_mf/pdn.tcl flow/scan.tcl flow/lib.tcl flow/rows.tcl flow/tracks.tcl flow/fastroute.tcl,eq_mf,design floorplan)
$(MF)/floorplan.done: $(MF)/floorplan.key
	$(MF_ORFS) do-floorplan
	@touch $@

$(MF)/globalplace.key: $(MF)/floorplan.done FORCE
	$(call key,$(MF)/floorplan.key flow/connect.tcl flow/place.tcl flow/wire_rc.tcl flow/scan_stitch.tcl flow/scan_clock.tcl,eq_mf,placement)
$(MF)/globalplace.done: $(MF)/globalplace.key
	$(MF_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(MF)/place.key: $(MF)/globalplace.done FORCE
	$(call key,$(MF)/globalplace.key,eq_mf,placement)
$(MF)/place.done: $(MF)/place.key
	$(MF_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

$(MF)/cts.key: $(MF)/place.done FORCE
	$(call key,$(MF)/place.key flow/eq_mf/cts_macros.tcl flow/eq_mf/cts.tcl flow/clock_balance.tcl,eq_mf,clock tree)
$(MF)/cts.done: $(MF)/cts.key
	$(MF_ORFS) do-cts
	@touch $@

# views, one corner a session
$(MF)/abstract.key: $(MF)/cts.done FORCE
	$(call key,$(MF)/cts.key flow/eq_mf/views.tcl,eq_mf,views)
$(MF)/abstract.done: $(MF)/abstract.key
	for corner in slow typ fast; do \
	  $(MF_ORFS) run RUN_SCRIPT=flow/eq_mf/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	@touch $@

.PHONY: synth-eq_mf floorplan-eq_mf place-eq_mf cts-eq_mf abstract-eq_mf
synth-eq_mf: $(MF)/synth.done
floorplan-eq_mf: $(MF)/floorplan.done
place-eq_mf: $(MF)/place.done
cts-eq_mf: $(MF)/cts.done
abstract-eq_mf: $(MF)/abstract.done

# savaii_eq
TOP = $(WORK)/savaii_eq
TOP_RESULTS = $(TOP)/results/ihp-sg13g2/savaii_eq/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/savaii_eq/config.mk WORK_HOME=$(TOP) EQ_MF_VIEWS=$(MF_RESULTS)
MF_VIEWS = $(MF_RESULTS)/eq_mf.lef $(foreach corner,slow typ fast,$(MF_RESULTS)/eq_mf_$(corner).lib)

$(TOP)/synth.key: FORCE
	$(call key,$(SAVAII_EQ_SOURCES) constraints/savaii_eq_func.sdc constraints/savaii_eq_flow.sdc flow/savaii_eq/synth.tcl,savaii_eq,design synthesis)
$(TOP)/synth.done: $(TOP)/synth.key
	@test -n "$(SAVAII_EQ_SOURCES)" || { echo "design.json names no sources"; exit 1; }
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	@touch $@

$(TOP)/floorplan.key: $(TOP)/synth.done $(MF)/abstract.done FORCE
	$(call key,$(TOP_RESULTS)/1_2_yosys.v constraints/savaii_eq_func.sdc constraints/savaii_eq_flow.sdc $(MF_VIEWS) flow/savaii_eq/floorplan.tcl flow/savaii_eq/pads.tcl flow/savaii_eq/macros.tcl flow/savaii_eq/fences.tcl flow/savaii_eq/pdn.tcl flow/scan.tcl flow/lib.tcl flow/rows.tcl flow/tracks.tcl flow/fastroute.tcl,savaii_eq,design floorplan)
# the netlist's database takes the partition's LEF, so it is written here, after
# the partition's views, and again whenever they change
$(TOP)/floorplan.done: $(TOP)/floorplan.key
	$(TOP_ORFS) do-1_synth do-floorplan
	@touch $@

$(TOP)/globalplace.key: $(TOP)/floorplan.done FORCE
	$(call key,$(TOP)/floorplan.key flow/connect.tcl flow/place.tcl flow/savaii_eq/place.tcl flow/wire_rc.tcl flow/savaii_eq/ties.tcl flow/savaii_eq/test_nets.tcl flow/savaii_eq/reset_tree.tcl flow/scan_stitch.tcl flow/scan_clock.tcl,savaii_eq,placement)
$(TOP)/globalplace.done: $(TOP)/globalplace.key
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(TOP)/place.key: $(TOP)/globalplace.done FORCE
	$(call key,$(TOP)/globalplace.key flow/savaii_eq/unfence.tcl,savaii_eq,placement)
$(TOP)/place.done: $(TOP)/place.key
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

$(TOP)/cts.key: $(TOP)/place.done FORCE
	$(call key,$(TOP)/place.key flow/savaii_eq/cts.tcl flow/clock_balance.tcl flow/savaii_eq/balance_sinks.tcl,savaii_eq,clock tree)
$(TOP)/cts.done: $(TOP)/cts.key
	$(TOP_ORFS) do-cts
	@touch $@

.PHONY: synth-savaii_eq floorplan-savaii_eq place-savaii_eq cts-savaii_eq
synth-savaii_eq: $(TOP)/synth.done
floorplan-savaii_eq: $(TOP)/floorplan.done
place-savaii_eq: $(TOP)/place.done
cts-savaii_eq: $(TOP)/cts.done

.PHONY: synth place
synth: synth-eq_mf synth-savaii_eq
place: place-eq_mf place-savaii_eq

# reports and checks on the placed databases
.PHONY: timing-eq_mf timing-savaii_eq check-eq_mf check-savaii_eq check-floorplan
REPORT_STAGE ?= 3_place
timing-eq_mf: $(MF)/place.done
	for corner in slow fast; do \
	  $(MF_ORFS) run RUN_SCRIPT=flow/report.tcl REPORT_ODB=$(REPORT_STAGE).odb CORNERS=$$corner RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$$corner || exit 1; \
	done
timing-savaii_eq: $(TOP)/place.done
	for corner in slow fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/report.tcl REPORT_ODB=$(REPORT_STAGE).odb CORNERS=$$corner RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$$corner || exit 1; \
	done
check-eq_mf: $(MF)/place.done
	$(MF_ORFS) run RUN_SCRIPT=flow/check_placed.tcl CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=check_placed
	$(MF_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=check_floorplan
check-savaii_eq: $(TOP)/place.done
	$(TOP_ORFS) run RUN_SCRIPT=flow/check_placed.tcl CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=check_placed
	$(TOP_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=check_floorplan
check-floorplan: check-eq_mf check-savaii_eq

# ci
# the partition is held to its constraints, macros, supplies and floorplan at
# global placement, and the chip's early checks read the partition's views
.PHONY: ci ci-model ci-bench ci-flow
ci: ci-model ci-bench ci-flow reset-sim unit-sim

ci-model:
	$(PYTHON_EXE) model/check.py
	$(PYTHON_EXE) model/crosscheck.py

ci-bench:
	signoff run signoff/savaii_eq.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/ci/savaii_eq
	signoff run signoff/eq_mf.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/ci/eq_mf
ci-flow: $(MF)/globalplace.done $(MF)/abstract.done $(TOP)/synth.done
	$(MF_ORFS) run RUN_SCRIPT=flow/check_placed.tcl CHECK_ODB=3_3_place_gp.odb GRID_CHECK_ARGS=-floorplanning RUN_LOG_NAME_STEM=check_placed
	$(MF_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl CHECK_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=check_floorplan
	signoff run signoff/eq_mf.toml --early $(MF_RESULTS)/3_3_place_gp.odb
	signoff run signoff/savaii_eq.toml --early $(TOP_RESULTS)/1_2_yosys.v

# layout picture
# the partition is drawn from the same stage as the chip unless told otherwise
PICTURE_ODB ?= $(TOP_RESULTS)/6_final.odb
PICTURE_PARTITION_ODB ?= $(MF_RESULTS)/$(notdir $(PICTURE_ODB))
PICTURE_PNG ?= doc/savaii_eq_routed.png
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(addprefix $(KIT_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach sram,64x64 256x64 256x32,$(SRAM_LEF)/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef) \
  $(MF_RESULTS)/eq_mf.lef
.PHONY: picture
picture:
	$(PYTHON_EXE) scripts/layout_picture.py --odb $(PICTURE_ODB) --partition $(PICTURE_PARTITION_ODB) \
	  --work build/picture --out $(PICTURE_PNG) $(PICTURE_LEFS)

# later stages, kept in their own files
-include mk/*.mk
