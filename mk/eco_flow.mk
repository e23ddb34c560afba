# eq_mf, tap-window ECO on the frozen routed partition
# ECO_FROZEN may name a folder that holds copies of the frozen results
# (6_final.odb, 5_1_grt.sdc, scan_chains.tsv, eq_mf.lef), so that the ECO does
# not depend on the frozen flow's stamps
ECO_FROZEN ?= $(MF_RESULTS)
MF_ECO = $(WORK)/eq_mf_eco
MF_ECO_RESULTS = $(MF_ECO)/results/ihp-sg13g2/eq_mf/base
MF_ECO_LOGS = $(MF_ECO)/logs/ihp-sg13g2/eq_mf/base
MF_ECO_ORFS = $(ORFS) DESIGN_CONFIG=flow/eq_mf/config.mk WORK_HOME=$(MF_ECO)
WINDOW_POINTS ?= eco/insertion_points.txt
ECO_SIGNOFF_OUT ?= build/signoff/eq_mf_eco_full

eco_frozen_database = $(if $(filter $(MF_RESULTS),$(ECO_FROZEN)),$(MF)/views.done,$(ECO_FROZEN)/6_final.odb)
eco_sources = $$(cd $(ECO_SRC) && $(PYTHON_EXE) -c 'import glob, json, os; print(" ".join(os.path.abspath(name) for entry in json.load(open("designs/eq_mf.json"))["files"] for name in sorted(glob.glob(entry))))')

# synthesis
# u_window alone for the insertion, and the whole patched partition as
# sign-off's reference for the final netlist. The key covers the partition's
# patched sources and constraints rather than the whole copy, so a change
# elsewhere in the tree does not start the ECO again.
$(MF_ECO)/synth.key: $(ECO_WORK)/src.done FORCE
	$(call key,$(ECO_SRC)/designs/eq_mf.json $(eco_sources) $(ECO_SRC)/constraints/eq_mf_flow.sdc eco/synth_window.tcl,eq_mf,design synthesis)
$(MF_ECO)/synth.done: $(MF_ECO)/synth.key
	@mkdir -p $(MF_ECO_RESULTS) $(MF_ECO_LOGS) $(MF_ECO)/objects/ihp-sg13g2/eq_mf/base
	sources="$(eco_sources)"; test -n "$$sources" || { echo "eco: no sources in $(ECO_SRC)"; exit 1; }; \
	$(MF_ECO_ORFS) run-yosys EQ_MF_SOURCES="$$sources" WINDOW_SOURCES="$$sources" WINDOW_WORK=$(abspath $(MF_ECO))/objects/ihp-sg13g2/eq_mf/base \
	  WINDOW_NETLIST=$(abspath $(MF_ECO_RESULTS))/eq_mf_window.v \
	  RUN_YOSYS_ARGS="-q -l $(abspath $(MF_ECO_LOGS))/eco_synth_window.log -c eco/synth_window.tcl" && \
	$(MF_ECO_ORFS) do-yosys-canonicalize do-yosys EQ_MF_SOURCES="$$sources"
	@touch $@

# insertion
# frozen.odb is a byte copy of the frozen database, which the comparisons and
# sign-off's [frozen] table read
$(MF_ECO)/insert.key: $(MF_ECO)/synth.done $(eco_frozen_database) FORCE
	$(call key,$(MF_ECO)/synth.key $(MF_ECO_RESULTS)/eq_mf_window.v $(WINDOW_POINTS) $(addprefix $(ECO_FROZEN)/,6_final.odb 5_1_grt.sdc scan_chains.tsv) flow/eq_mf/eco_window.tcl flow/eq_mf/eco_netlist.tcl flow/eq_mf/eco_frozen.tcl flow/wire_rc.tcl,eq_mf,routing finishing)
$(MF_ECO)/insert.done: $(MF_ECO)/insert.key
	@test -f $(WINDOW_POINTS) || { echo "eco: no $(WINDOW_POINTS)"; exit 1; }
	cp $(ECO_FROZEN)/6_final.odb $(MF_ECO_RESULTS)/frozen.odb
	cp $(ECO_FROZEN)/5_1_grt.sdc $(MF_ECO_RESULTS)/5_1_grt.sdc
	cp $(ECO_FROZEN)/scan_chains.tsv $(MF_ECO_RESULTS)/frozen_scan_chains.tsv
	$(MF_ECO_ORFS) run RUN_SCRIPT=flow/eq_mf/eco_window.tcl ECO_FROZEN_STAGE=frozen ECO_OUTPUT=5_2_route_drt \
	  WINDOW_NETLIST=$(abspath $(MF_ECO_RESULTS))/eq_mf_window.v WINDOW_POINTS=$(WINDOW_POINTS) \
	  RUN_LOG_NAME_STEM=5_2_eco_window
	@touch $@

# repair as for the frozen partition, setup at slow, hold at fast, then slew
# and load once more. Setup is repaired to a smaller margin than the frozen
# partition's, because the frozen database was already repaired to its margin
# where it could be. The frozen cells, listed by the insertion stage, keep
# their masters and places in every pass (flow/eco_keep.tcl), so the setup
# pass sizes only the ECO's own cells.
ECO_WINDOW_SETUP_MARGIN ?= 0.1
$(MF_ECO)/eco.key: $(MF_ECO)/insert.done FORCE
	$(call key,$(MF_ECO)/insert.key flow/eco_extract.tcl flow/eco_design.tcl flow/eco_keep.tcl flow/eco_repair.tcl,eq_mf,finishing)
$(MF_ECO)/eco.done: $(MF_ECO)/eco.key
	$(MF_ECO_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_drt RUN_LOG_NAME_STEM=5_2_eco_extract_design
	$(MF_ECO_ORFS) run ECO_FROZEN_CELLS=$(abspath $(MF_ECO_RESULTS))/frozen_cells.txt RUN_SCRIPT=flow/eco_design.tcl CORNERS="slow fast" ECO_INPUT=5_2_route_drt ECO_OUTPUT=5_2_route_design RUN_LOG_NAME_STEM=5_2_eco_design
	$(MF_ECO_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_design RUN_LOG_NAME_STEM=5_2_eco_extract_setup
	$(MF_ECO_ORFS) run ECO_FROZEN_CELLS=$(abspath $(MF_ECO_RESULTS))/frozen_cells.txt RUN_SCRIPT=flow/eco_repair.tcl CORNERS=slow ECO_SIDE=setup ECO_SETUP_MARGIN=$(ECO_WINDOW_SETUP_MARGIN) ECO_INPUT=5_2_route_design ECO_OUTPUT=5_2_route_setup RUN_LOG_NAME_STEM=5_2_eco_setup
	$(MF_ECO_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=fast ECO_INPUT=5_2_route_setup RUN_LOG_NAME_STEM=5_2_eco_extract_hold
	$(MF_ECO_ORFS) run ECO_FROZEN_CELLS=$(abspath $(MF_ECO_RESULTS))/frozen_cells.txt RUN_SCRIPT=flow/eco_repair.tcl CORNERS=fast ECO_SIDE=hold ECO_INPUT=5_2_route_setup ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_hold
	$(MF_ECO_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_extract_slew
	$(MF_ECO_ORFS) run ECO_FROZEN_CELLS=$(abspath $(MF_ECO_RESULTS))/frozen_cells.txt RUN_SCRIPT=flow/eco_design.tcl CORNERS="slow fast" ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route ECO_VIOLATORS_ONLY=1 RUN_LOG_NAME_STEM=5_2_eco_slew
	@touch $@

# legalization, antennas, fill, final report and GDS
$(MF_ECO)/final.key: $(MF_ECO)/eco.done FORCE
	$(call key,$(MF_ECO)/eco.key flow/legalize.tcl flow/antennas.tcl,eq_mf,finishing)
$(MF_ECO)/final.done: $(MF_ECO)/final.key
	$(MF_ECO_ORFS) run RUN_SCRIPT=flow/legalize.tcl RUN_LOG_NAME_STEM=5_2_legalize
	$(MF_ECO_ORFS) run RUN_SCRIPT=flow/antennas.tcl RUN_LOG_NAME_STEM=5_2_antennas
	$(MF_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $@

# comparison with the frozen database, which fails on a changed outline,
# pin, macro or grid, and timing at each corner
$(MF_ECO)/report.key: $(MF_ECO)/final.done FORCE
	$(call key,$(MF_ECO)/final.key flow/eq_mf/eco_report.tcl flow/eq_mf/eco_frozen.tcl,eq_mf,finishing)
$(MF_ECO)/report.done: $(MF_ECO)/report.key
	for corner in slow fast; do \
	  $(MF_ECO_ORFS) run RUN_SCRIPT=flow/eq_mf/eco_report.tcl CORNERS=$$corner ECO_FROZEN_STAGE=frozen RUN_LOG_NAME_STEM=6_eco_report_$$corner || exit 1; \
	done
	@touch $@

# routed views, one corner a session
# the LEF abstract must equal the frozen one, since the chip keeps its own
# database and reads the partition through it
$(MF_ECO)/views.key: $(MF_ECO)/report.done FORCE
	$(call key,$(MF_ECO)/final.key flow/eq_mf/routed_views.tcl $(ECO_FROZEN)/eq_mf.lef,eq_mf,finishing)
$(MF_ECO)/views.done: $(MF_ECO)/views.key
	for corner in slow typ fast; do \
	  $(MF_ECO_ORFS) run RUN_SCRIPT=flow/eq_mf/routed_views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=routed_views_$$corner || exit 1; \
	done
	cmp $(ECO_FROZEN)/eq_mf.lef $(MF_ECO_RESULTS)/eq_mf.lef
	@touch $@

.PHONY: eco-eq_mf eco-views-eq_mf signoff-eq_mf_eco
eco-eq_mf: $(MF_ECO)/report.done
eco-views-eq_mf: $(MF_ECO)/views.done

# sign-off reads the patched tree's design files, so it runs there. It records
# and compares only the inputs that lie inside the tree that it runs in, so
# the patched tree gets links to the flow's work folder and to the sign-off
# reports, under the names that the main tree uses: the partition's report
# then names its databases and GDS, which the chip's levels check and the
# hand-off read.
eco_links = mkdir -p $(ECO_SRC)/build && ln -sfn $(abspath $(WORK)) $(ECO_SRC)/$(WORK) && \
  mkdir -p build/signoff && ln -sfn $(abspath build/signoff) $(ECO_SRC)/build/signoff
signoff-eq_mf_eco: $(MF_ECO)/report.done
	$(eco_links)
	cd $(ECO_SRC) && signoff run signoff/eq_mf_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(abspath $(ECO_SIGNOFF_OUT))

# savaii_eq on the ECO'd partition
# The chip keeps its final database, which is copied and timed again with the
# partition's new Liberty views. Its GDS is merged again with the partition's
# new, filled GDS and then sealed and filled as in the chip's final stage.
TOP_FROZEN ?= $(TOP_RESULTS)
TOP_ECO = $(WORK)/savaii_eq_eco
TOP_ECO_RESULTS = $(TOP_ECO)/results/ihp-sg13g2/savaii_eq/base
TOP_ECO_OBJECTS = $(TOP_ECO)/objects/ihp-sg13g2/savaii_eq/base
TOP_ECO_LOGS = $(TOP_ECO)/logs/ihp-sg13g2/savaii_eq/base
TOP_ECO_ORFS = $(ORFS) DESIGN_CONFIG=flow/savaii_eq/config.mk WORK_HOME=$(TOP_ECO) EQ_MF_VIEWS=$(MF_ECO_RESULTS)
TOP_ECO_SIGNOFF_OUT ?= build/signoff/savaii_eq_eco_full

top_frozen_database = $(if $(filter $(TOP_RESULTS),$(TOP_FROZEN)),$(TOP)/final.done,$(TOP_FROZEN)/6_final.odb)

$(TOP_ECO)/final.key: $(MF_ECO)/views.done $(top_frozen_database) FORCE
	$(call key,$(MF_ECO)/views.key $(MF_ECO_RESULTS)/6_final.gds $(foreach corner,slow typ fast,$(MF_ECO_RESULTS)/eq_mf_$(corner).lib) $(addprefix $(TOP_FROZEN)/,6_1_fill.odb 6_final.odb 6_final.sdc 1_2_yosys.v scan_chains.tsv) scripts/chip_fill.py scripts/block_fill.py,savaii_eq,finishing)
$(TOP_ECO)/final.done: $(TOP_ECO)/final.key
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_OBJECTS) $(TOP_ECO_LOGS)
	cp $(TOP_FROZEN)/6_1_fill.odb $(TOP_ECO_RESULTS)/frozen.odb
	cp $(TOP_FROZEN)/6_final.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_FROZEN)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_FROZEN)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	cp $(TOP_FROZEN)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	cp $(TOP_FROZEN)/scan_chains.tsv $(TOP_ECO_RESULTS)/scan_chains.tsv
	$(TOP_ECO_ORFS) do-6_report
	die=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(TOP_ECO_RESULTS)/6_final.def); \
	  $(KIT_LAYOUT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	  -rd output=$(abspath $(TOP_ECO_OBJECTS))/sealring.gds
	$(TOP_ECO_ORFS) do-gds SEAL_GDS=$(abspath $(TOP_ECO_OBJECTS))/sealring.gds
	mv $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_OBJECTS)/6_unfilled.gds
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl ODB_FILE=$(abspath $(TOP_ECO_RESULTS))/6_final.odb \
	  DEF_FILE=$(abspath $(TOP_ECO_OBJECTS))/6_final_obstructions.def RUN_LOG_NAME_STEM=6_obstructions_def
	set -o pipefail; $(PYTHON_EXE) scripts/chip_fill.py --input $(TOP_ECO_OBJECTS)/6_unfilled.gds --output $(TOP_ECO_RESULTS)/6_final.gds \
	  --def $(TOP_ECO_OBJECTS)/6_final_obstructions.def --partition $(MF_ECO_RESULTS)/eq_mf.lef --threads $(NUM_CORES) 2>&1 | tee $(TOP_ECO_LOGS)/6_fill.log
	@touch $@

.PHONY: eco-savaii_eq signoff-savaii_eq_eco
eco-savaii_eq: $(TOP_ECO)/final.done

# the partition's ECO sign-off must have passed at the path given here, which
# the chip's levels check reads
signoff-savaii_eq_eco: $(TOP_ECO)/final.done
	$(eco_links)
	cd $(ECO_SRC) && signoff run signoff/savaii_eq_eco.toml -D partition_signoff=$(ECO_SIGNOFF_OUT) \
	  -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(abspath $(TOP_ECO_SIGNOFF_OUT))
