# eq_mf, routing from the built tree
$(MF)/grt.key: $(MF)/cts.done FORCE
	$(call key,$(MF)/cts.key flow/eq_mf/route.tcl flow/clock_balance.tcl,eq_mf,routing)
$(MF)/grt.done: $(MF)/grt.key
	$(MF_ORFS) do-5_1_grt
	@touch $@

$(MF)/route.key: $(MF)/grt.done FORCE
	$(call key,$(MF)/grt.key,eq_mf,routing)
$(MF)/route.done: $(MF)/route.key
	$(MF_ORFS) do-5_2_route
	cp $(MF_RESULTS)/5_2_route.odb $(MF_RESULTS)/5_2_route_drt.odb
	@touch $@

# timing repair on the routed database with extracted parasitics, setup at the
# slow corner and then hold at the fast one, since long nets extract heavier
# than global routing estimates them. Hold buffers that drive an SRAM data pin
# and a scan input broke the slow corner's slew limit by 0.4 ps after the
# first slew pass (partition run 24), so slew and load are checked once more
# after hold repair. Before the repair, clock latency padding runs twice on
# the extracted routed database (flow/eq_mf/clock_routed.tcl)
$(MF)/eco.key: $(MF)/route.done FORCE
	$(call key,$(MF)/route.key flow/eco_extract.tcl flow/eco_design.tcl flow/eco_keep.tcl flow/eco_repair.tcl flow/eq_mf/clock_routed.tcl flow/clock_balance.tcl flow/savaii_eq/eco_route.tcl,eq_mf,finishing)
$(MF)/eco.done: $(MF)/eco.key
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_drt RUN_LOG_NAME_STEM=5_2_eco_extract_design
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_design.tcl CORNERS="slow fast" ECO_INPUT=5_2_route_drt ECO_OUTPUT=5_2_route_design RUN_LOG_NAME_STEM=5_2_eco_design
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_design RUN_LOG_NAME_STEM=5_2_eco_extract_clock1
	$(MF_ORFS) run RUN_SCRIPT=flow/eq_mf/clock_routed.tcl CORNERS=slow ECO_INPUT=5_2_route_design ECO_OUTPUT=5_2_route_clock1 CLOCK_BALANCE_ROUTED_PASS=1 RUN_LOG_NAME_STEM=5_2_eco_clock1
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_clock1 RUN_LOG_NAME_STEM=5_2_eco_extract_clock2
	$(MF_ORFS) run RUN_SCRIPT=flow/eq_mf/clock_routed.tcl CORNERS=slow ECO_INPUT=5_2_route_clock1 ECO_OUTPUT=5_2_route_clock CLOCK_BALANCE_ROUTED_PASS=2 RUN_LOG_NAME_STEM=5_2_eco_clock2
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_clock RUN_LOG_NAME_STEM=5_2_eco_extract_setup
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_repair.tcl CORNERS=slow ECO_SIDE=setup ECO_INPUT=5_2_route_clock ECO_OUTPUT=5_2_route_setup RUN_LOG_NAME_STEM=5_2_eco_setup
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=fast ECO_INPUT=5_2_route_setup RUN_LOG_NAME_STEM=5_2_eco_extract_hold
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_repair.tcl CORNERS=fast ECO_SIDE=hold ECO_INPUT=5_2_route_setup ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_hold
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_extract_slew
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_design.tcl CORNERS="slow fast" ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route ECO_VIOLATORS_ONLY=1 RUN_LOG_NAME_STEM=5_2_eco_slew
	@touch $@

# A register output that met its 300 fF load limit in the last slew pass read
# 302 fF after the antenna stage (run 50, product_i[10] of lane 4, sign-off
# electrical: its wire detours through a macro pair's strip, which
# repair_design's placement estimate does not see, so a slew pass found the
# violation and changed nothing, trial run 52). The chip's load pass
# (flow/savaii_eq/load_buffer.tcl) therefore runs on the database after the
# antenna diodes, with a buffer beside each over-limit driver, and the antenna
# repair after it
$(MF)/final.key: $(MF)/eco.done FORCE
	$(call key,$(MF)/eco.key flow/legalize.tcl flow/antennas.tcl flow/eco_extract.tcl flow/savaii_eq/load_buffer.tcl flow/savaii_eq/eco_route.tcl,eq_mf,finishing)
$(MF)/final.done: $(MF)/final.key
	$(MF_ORFS) run RUN_SCRIPT=flow/legalize.tcl RUN_LOG_NAME_STEM=5_2_legalize
	$(MF_ORFS) run RUN_SCRIPT=flow/antennas.tcl RUN_LOG_NAME_STEM=5_2_antennas
	$(MF_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_extract_last_load
	$(MF_ORFS) run RUN_SCRIPT=flow/savaii_eq/load_buffer.tcl CORNERS=slow ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_last_load
	$(MF_ORFS) run RUN_SCRIPT=flow/antennas.tcl RUN_LOG_NAME_STEM=5_2_antennas_again
	$(MF_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $@

# routed views, one corner a session
# they replace the trial views of the tree stage under the same names, which
# the chip and its sign-off read, so they are written after those
$(MF)/views.key: $(MF)/final.done $(MF)/abstract.done FORCE
	$(call key,$(MF)/final.key flow/eq_mf/routed_views.tcl,eq_mf,finishing)
$(MF)/views.done: $(MF)/views.key
	for corner in slow typ fast; do \
	  $(MF_ORFS) run RUN_SCRIPT=flow/eq_mf/routed_views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=routed_views_$$corner || exit 1; \
	done
	@touch $@

.PHONY: grt-eq_mf route-eq_mf final-eq_mf views-eq_mf
grt-eq_mf: $(MF)/grt.done
route-eq_mf: $(MF)/route.done
final-eq_mf: $(MF)/final.done
views-eq_mf: $(MF)/views.done $(MF)/fill.done

# savaii_eq, on the routed views of eq_mf
# the views come first, so that the chip's floorplan key sees them and the
# chip is placed again around the routed partition
$(TOP)/grt.key: $(TOP)/cts.done FORCE
	$(call key,$(TOP)/cts.key flow/savaii_eq/route.tcl,savaii_eq,routing)
$(TOP)/grt.done: $(TOP)/grt.key
	$(TOP_ORFS) do-5_1_grt
	@touch $@

$(TOP)/route.key: $(TOP)/grt.done FORCE
	$(call key,$(TOP)/grt.key,savaii_eq,routing)
$(TOP)/route.done: $(TOP)/route.key
	$(TOP_ORFS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_drt.odb
	@touch $@

# the chip's repair, one corner a session as for the partition, so that the
# forwarded clock's latency is that of the corner repaired. Its incremental
# global routes keep off the pad ring (flow/savaii_eq/fastroute.tcl).
TOP_ROUTED_ORFS = $(TOP_ORFS) FASTROUTE_TCL=flow/savaii_eq/fastroute.tcl
$(TOP)/eco.key: $(TOP)/route.done FORCE
	$(call key,$(TOP)/route.key flow/savaii_eq/fastroute.tcl flow/eco_extract.tcl flow/eco_design.tcl flow/eco_keep.tcl flow/savaii_eq/eco_repair.tcl flow/savaii_eq/eco_route.tcl flow/savaii_eq/useful_skew.tcl flow/savaii_eq/hold_delay.tcl flow/savaii_eq/load_buffer.tcl flow/savaii_eq/clock_slew.tcl flow/savaii_eq/clock_routed.tcl flow/savaii_eq/clock_test.tcl flow/savaii_eq/balance_sinks.tcl flow/clock_balance.tcl constraints/savaii_eq_shift.sdc,savaii_eq,finishing)
$(TOP)/eco.done: $(TOP)/eco.key
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_drt RUN_LOG_NAME_STEM=5_2_eco_extract_design
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_design.tcl CORNERS="slow fast" ECO_INPUT=5_2_route_drt ECO_OUTPUT=5_2_route_design RUN_LOG_NAME_STEM=5_2_eco_design
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_design RUN_LOG_NAME_STEM=5_2_eco_extract_clock1
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/clock_routed.tcl CORNERS=slow ECO_INPUT=5_2_route_design ECO_OUTPUT=5_2_route_clock1 CLOCK_BALANCE_ROUTED_PASS=1 RUN_LOG_NAME_STEM=5_2_eco_clock1
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_clock1 RUN_LOG_NAME_STEM=5_2_eco_extract_clock2
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/clock_routed.tcl CORNERS=slow ECO_INPUT=5_2_route_clock1 ECO_OUTPUT=5_2_route_clock2 CLOCK_BALANCE_ROUTED_PASS=2 RUN_LOG_NAME_STEM=5_2_eco_clock2
	cp constraints/savaii_eq_shift.sdc $(TOP_RESULTS)/5_2_shift.sdc
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_clock2 RUN_LOG_NAME_STEM=5_2_eco_extract_clock_test
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/clock_test.tcl CORNERS=slow ECO_SDC=5_2_shift.sdc ECO_INPUT=5_2_route_clock2 ECO_OUTPUT=5_2_route_clock RUN_LOG_NAME_STEM=5_2_eco_clock_test
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_clock RUN_LOG_NAME_STEM=5_2_eco_extract_setup
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/eco_repair.tcl CORNERS=slow ECO_SIDE=setup ECO_INPUT=5_2_route_clock ECO_OUTPUT=5_2_route_setup RUN_LOG_NAME_STEM=5_2_eco_setup
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_setup RUN_LOG_NAME_STEM=5_2_eco_extract_skew
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/useful_skew.tcl CORNERS=slow ECO_INPUT=5_2_route_setup ECO_OUTPUT=5_2_route_skew RUN_LOG_NAME_STEM=5_2_eco_skew
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=fast ECO_INPUT=5_2_route_skew RUN_LOG_NAME_STEM=5_2_eco_extract_hold
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/eco_repair.tcl CORNERS=fast ECO_SIDE=hold ECO_INPUT=5_2_route_skew ECO_OUTPUT=5_2_route_hold RUN_LOG_NAME_STEM=5_2_eco_hold
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route_hold RUN_LOG_NAME_STEM=5_2_eco_extract_shift_slow
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/hold_delay.tcl CORNERS=slow ECO_SDC=5_2_shift.sdc ECO_STEM=shift_slow ECO_INPUT=5_2_route_hold ECO_OUTPUT=5_2_route_shift RUN_LOG_NAME_STEM=5_2_eco_shift_slow
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=fast ECO_INPUT=5_2_route_shift RUN_LOG_NAME_STEM=5_2_eco_extract_shift_fast
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/hold_delay.tcl CORNERS=fast ECO_SDC=5_2_shift.sdc ECO_STEM=shift_fast ECO_INPUT=5_2_route_shift ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_shift_fast
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_extract_slew
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_design.tcl CORNERS="slow fast" ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route ECO_VIOLATORS_ONLY=1 RUN_LOG_NAME_STEM=5_2_eco_slew
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_extract_load
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/load_buffer.tcl CORNERS=slow ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_load
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=typ ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_extract_clock_slew
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/clock_slew.tcl CORNERS=typ ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_clock_slew
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_extract_last_setup
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/eco_repair.tcl CORNERS=slow ECO_SIDE=setup ECO_STEM=last_setup ECO_LAST=1 \
	  ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_last_setup
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_extract_last_load
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/load_buffer.tcl CORNERS=slow ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_eco_last_load
	@touch $@

# the seal ring is drawn for the die that the floorplan chose, and the chip's
# metal, Activ and GatPoly fill goes into the top cell of the merged layout,
# outside the partition, which carries its own, and outside the keep-out
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_LAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
TOP_OBJECTS = $(TOP)/objects/ihp-sg13g2/savaii_eq/base
TOP_LOGS = $(TOP)/logs/ihp-sg13g2/savaii_eq/base
# the flow deletes routing obstructions before it writes 6_final.def, and the
# chip's fill finds the process-monitor keep-out by them, so fill reads a DEF
# written again from the final database.
# After the antenna diodes and their reroute, a path from a heavily loaded
# register output that met by at least 0.059 ns before missed by 0.057 ns
# (trial run 40), so the last setup pass runs once more after them (trial
# run 42: +0.058 ns), and the antenna repair after that.
# Two loads that met their limits in the eco stage's last load pass read
# 66.52 fF against 64 and 301.3 fF against 300 at sign-off in run 55, after
# legalization and the antenna diodes had changed the wiring around them, so
# the load pass runs once more after the last setup pass, before the last
# antenna repair, with the margin of LOAD_CAP_FACTOR.
# Shift-mode hold is repaired once more on the database after the last antenna
# repair, at the fast and the typical corner, since every stage from the slew
# pass on changes cells or wires after the eco stage's shift passes: in run 67
# those passes ended at +0.053 ns at fast, while sign-off of the final
# database read -0.071 ns at fast and -0.024 ns at typical, at scan inputs of
# the DFE's feedback unit. The antenna repair then runs on the nets of the
# added delay cells.
$(TOP)/final.key: $(TOP)/eco.done $(MF)/fill.done FORCE
	$(call key,$(TOP)/eco.key $(MF_RESULTS)/6_final.gds flow/legalize.tcl flow/antennas.tcl flow/eco_extract.tcl flow/savaii_eq/load_buffer.tcl flow/savaii_eq/hold_delay.tcl flow/savaii_eq/eco_route.tcl scripts/chip_fill.py scripts/block_fill.py,savaii_eq,finishing)
$(TOP)/final.done: $(TOP)/final.key
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/legalize.tcl RUN_LOG_NAME_STEM=5_2_legalize
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/antennas.tcl RUN_LOG_NAME_STEM=5_2_antennas
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_extract_final_setup
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/eco_repair.tcl CORNERS=slow ECO_SIDE=setup ECO_STEM=final_setup ECO_LAST=1 \
	  ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_final_setup
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=slow ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_extract_final_load
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/load_buffer.tcl CORNERS=slow ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_final_load
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/antennas.tcl RUN_LOG_NAME_STEM=5_2_antennas_again
	for corner in fast typ; do \
	  $(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl CORNERS=$$corner ECO_INPUT=5_2_route RUN_LOG_NAME_STEM=5_2_extract_final_shift_$$corner && \
	  $(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/savaii_eq/hold_delay.tcl CORNERS=$$corner ECO_SDC=5_2_shift.sdc ECO_STEM=final_shift_$$corner \
	    ECO_INPUT=5_2_route ECO_OUTPUT=5_2_route RUN_LOG_NAME_STEM=5_2_final_shift_$$corner || exit 1; \
	done
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=flow/antennas.tcl RUN_LOG_NAME_STEM=5_2_antennas_last
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	die=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(TOP_RESULTS)/6_final.def); \
	  $(KIT_LAYOUT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	  -rd output=$(abspath $(TOP_OBJECTS))/sealring.gds
	$(TOP_ORFS) do-gds SEAL_GDS=$(abspath $(TOP_OBJECTS))/sealring.gds
	mv $(TOP_RESULTS)/6_final.gds $(TOP_OBJECTS)/6_unfilled.gds
	$(TOP_ROUTED_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl ODB_FILE=$(abspath $(TOP_RESULTS))/6_final.odb \
	  DEF_FILE=$(abspath $(TOP_OBJECTS))/6_final_obstructions.def RUN_LOG_NAME_STEM=6_obstructions_def
	set -o pipefail; $(PYTHON_EXE) scripts/chip_fill.py --input $(TOP_OBJECTS)/6_unfilled.gds --output $(TOP_RESULTS)/6_final.gds \
	  --def $(TOP_OBJECTS)/6_final_obstructions.def --partition $(MF_RESULTS)/eq_mf.lef --threads $(NUM_CORES) 2>&1 | tee $(TOP_LOGS)/6_fill.log
	@touch $@

.PHONY: grt-savaii_eq route-savaii_eq final-savaii_eq
grt-savaii_eq: $(MF)/views.done $(TOP)/grt.done
route-savaii_eq: $(MF)/views.done $(TOP)/route.done
final-savaii_eq: $(MF)/views.done $(TOP)/final.done

# timing of a routed stage, one corner a session
# every stage from global routing on keeps the constraints of 5_1_grt.sdc
ROUTE_STAGE ?= 5_1_grt
.PHONY: route-timing-eq_mf route-timing-savaii_eq
route-timing-eq_mf:
	for corner in slow fast; do \
	  $(MF_ORFS) run RUN_SCRIPT=flow/route_report.tcl REPORT_ODB=$(ROUTE_STAGE).odb REPORT_SDC=5_1_grt.sdc CORNERS=$$corner RUN_LOG_NAME_STEM=timing_$(ROUTE_STAGE)_$$corner || exit 1; \
	done
route-timing-savaii_eq:
	for corner in slow fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/route_report.tcl REPORT_ODB=$(ROUTE_STAGE).odb REPORT_SDC=5_1_grt.sdc CORNERS=$$corner RUN_LOG_NAME_STEM=timing_$(ROUTE_STAGE)_$$corner || exit 1; \
	done

# sign-off of both levels
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures (the record check); an ECO level records into the patched
# tree's copy of the file, whose rows of that level are then taken over
.PHONY: signoff-eq_mf signoff-savaii_eq
SIGNOFF_ARGS ?=
signoff-eq_mf: $(MF)/fill.done
	signoff run signoff/eq_mf.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/eq_mf_full
signoff-savaii_eq: $(TOP)/final.done
	signoff run signoff/savaii_eq.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/savaii_eq_full
