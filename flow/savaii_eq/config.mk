# design
export DESIGN_NAME = savaii_eq
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(SAVAII_EQ_SOURCES)
export SDC_FILE = constraints/savaii_eq_flow.sdc
export BLOCK_SDC = $(SDC_FILE)

SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
sram_libs = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_$(1).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef) $(EQ_MF_VIEWS)/eq_mf.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(call sram_libs,slow_1p08V_125C) $(EQ_MF_VIEWS)/eq_mf_slow.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(call sram_libs,fast_1p32V_m55C) $(EQ_MF_VIEWS)/eq_mf_fast.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB)_typ_1p20V_25C.lib $(call sram_libs,typ_1p20V_25C) $(EQ_MF_VIEWS)/eq_mf_typ.lib $(ADDITIONAL_TYP_LIBS)
export CORNERS ?= slow fast

# synthesis
# the partition is a black box here, so the chip synthesizes without its views;
# pads are kept out of mapping, or abc takes input pads for buffers
export LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(call sram_libs,slow_1p08V_125C) $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = eq_mf
export SYNTH_CANONICALIZE_TCL = flow/savaii_eq/synth.tcl
export DONT_USE_CELLS = sg13g2_IOPad*
export ABC_AREA = 1
# Yosys maps a multiplier to rows of adders by default. The DFE's update
# products (8 x 12 bits) then rippled through 30 gates, 8.5 ns of the 7.27 ns
# cycle at global routing (run 26). Booth encoding with an adder tree gave
# those paths 0.4 ns and the feedback tap update 1.0 ns more without wires
export SYNTH_ARGS = -booth
# the flow's SDC sources the functional one, where the platform finds no period
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = flow/savaii_eq/floorplan.tcl
export FOOTPRINT_TCL = flow/savaii_eq/pads.tcl
export MACRO_PLACEMENT_TCL = flow/savaii_eq/macros.tcl
export TAPCELL_TCL = flow/rows.tcl
export ROW_HALO = $(BACK_GAP)
# a row that ends at a macro's edge puts its cells' rails and wells on the
# macro's own Metal1 and wells (78 LVS faults and 110 well and contact markers
# along the feedback macros' south edge in run 22), so rows stop a row short
export ROW_HALO_Y = 3.78
export PDN_TCL = flow/savaii_eq/pdn.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MAX_ROUTING_LAYER = Metal5
export CORE_UTILIZATION_TARGET = 52
export EQ_MF_SOURCE = 2_floorplan
export KEEP_OUT = 250
export RING_CLEARANCE = 30
export RX_STRIP = 80
export SOUTH_CHANNEL = 160
export CLOCK_GAP = 60
export PARTITION_CHANNEL = 60
export DFE_CHANNEL_MIN = 120
# FB2's pins face the output strip, and its nets run along it to the ends of
# the feedback columns; the rest of the east region goes to the DFE channel
export OUTPUT_STRIP = 64
export BACK_GAP = 7.68

# placement
export POST_GLOBAL_PLACE_TCL = flow/connect.tcl
export PRE_RESIZE_TCL = flow/savaii_eq/unfence.tcl
export POST_RESIZE_TCL = flow/connect.tcl
export POST_DETAIL_PLACE_TCL = flow/savaii_eq/place.tcl
export DONT_BUFFER_PORTS = 1
# improve_placement takes a rotated macro's outline as if unrotated and moves
# cells onto the feedback macros, so the legalizer alone places the chip
export ENABLE_DPO = 0
export PLACE_DENSITY = 0.60
# with the fences of fences.tcl, the resizer inside timing-driven placement
# stopped with RSZ-2008 (wire step options empty) on a net into a fence, so
# the chip is placed for wire length and repaired after legalization
export GPL_TIMING_DRIVEN = 0
# repair at global routing met 1,868 failing endpoints and ran for more than
# ten minutes on them, so each repair works on the worst tenth of them only
export TNS_END_PERCENT = 10
# repair before routing saw the routed chip's long nets lighter than sign-off:
# placement and global routing reached -0.37 ns where sign-off's extraction of
# the routed chip read -3.27 ns (run 24), so estimates scale the wire
# capacitance as the partition's do
export WIRE_CAP_SCALE = 1.3
export HOLD_SLACK_MARGIN = 0.05

# clock tree
export CTS_CLUSTER_SIZE = 8
# left to choose, the tree builder took sg13g2_buf_16 for 1,287 of its 1,347
# buffers, 58,378 um2, which raised the equalizer's densest 100 um bins from
# 84% to 102% (run 22)
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/savaii_eq/cts.tcl
# gates whose registers are clocked this much ahead of the median take a later
# tree node (cts.tcl)
export GATE_EARLY_LIMIT = 0.25
# a tree net whose loads lie this far from its driver, in um, gets a repeater
export CLOCK_LONG_NET = 600
# regional trunks (cts.tcl), off in the default flow: trial run 44 set
# CLOCK_TRUNKS=1 GATE_EARLY_LIMIT=0.1 on the make command line, with the slew
# pass's ECO_CLOCK_BUFFER=sg13g2_buf_8 ECO_SLEW_AT_DRIVER=1 (eco_design.tcl)
export CLOCK_TRUNKS = 0
# a repeater whose registers trail the median by more than this, in ns, is fed
# through a trunk from an earlier tree node, and late repeaters within
# CLOCK_TRUNK_RADIUS um of one another share a trunk
export CLOCK_LATE_LIMIT = 0.15
export CLOCK_TRUNK_RADIUS = 400
# clock latency padding (flow/clock_balance.tcl), off in the default flow, at
# the tree stage and, with CLOCK_BALANCE_ROUTED, twice on the routed database
# (flow/savaii_eq/clock_routed.tcl), up to the latest register of either
# level. Trial run 58 set CLOCK_BALANCE=1 CLOCK_BALANCE_ROUTED=1
# CLOCK_BALANCE_MACROS=1 CLOCK_PARTITION_INSERTION=2.620 CLOCK_TRUNKS=1
# GATE_EARLY_LIMIT=0.1 USEFUL_CLOCK_WINDOW=0.38 ECO_CLOCK_BUFFER=sg13g2_buf_8
# ECO_SLEW_AT_DRIVER=1: the registers met the spread limit and setup did not.
# Run 60 had these switches on and did not converge in the routed setup
# repair (a routed padding buffer's nets detoured by 2 mm), so they are off
export CLOCK_BALANCE = 0
export CLOCK_BALANCE_QUANTILE = 1.0
export CLOCK_BALANCE_STEP = 0.07
export CLOCK_BALANCE_DELAY = 0.155
export CLOCK_BALANCE_CELL = sg13g2_buf_2
export CLOCK_BALANCE_PASSES = 3
# with CLOCK_BALANCE_MACROS the SRAMs' clock pins are padded with the
# registers, at the lead that they have before the pass
export CLOCK_BALANCE_MACROS = 0
# the partition's latest register behind its clock pin at slow, where its
# view's maximum clock tree path reads less (flow/savaii_eq/balance_sinks.tcl);
# empty takes the view's figure
export CLOCK_PARTITION_INSERTION =
export CLOCK_BALANCE_ROUTED = 0
export CLOCK_BALANCE_FENCE_REACH = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/savaii_eq/route.tcl
# the overflow left over the feedback columns stops the flow's incremental
# global routes, so global routing finishes with it and hands it to the
# detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 30
# antenna repair at global routing routes its diodes' nets without allowing
# the overflow, so it stopped with GRT-0232 (run 21, 399 diodes for 470
# violations); the diodes go in after detailed routing instead, which then
# routes once more
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# finishing
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.05
# useful skew after the setup repair: D to reach 0.1 ns while Q keeps 1 ns
export USEFUL_SETUP_MARGIN = 0.1
export USEFUL_Q_RESERVE = 1.0
export USEFUL_CELL = sg13g2_buf_2
export USEFUL_MAX_STAGES = 8
# with a window, in ns, no clock goes beyond the earliest register's insertion
# plus the window, and a failing path's launch register may take its clock
# earlier instead (useful_skew.tcl); empty for none
export USEFUL_CLOCK_WINDOW =
# shift-mode hold by delay cells at the failing pins only
export HOLD_DELAY_CELL = sg13g2_dlygate4sd1_1
export HOLD_DELAY_MAX_CELLS = 4
# a buffer beside each driver over its load limit, and beside each register
# whose clock pin is over 140 ps at typical (the specification's 150 ps)
export LOAD_BUFFER_CELL = sg13g2_buf_4
# the load pass buffers a driver beyond 0.9 of its capacitance limit, since
# legalization and the antenna stage change wires after it (run 55)
export LOAD_CAP_FACTOR = 0.9
export CLOCK_SLEW_LIMIT = 0.14
export CLOCK_SLEW_CELL = sg13g2_buf_8
# a last setup pass that may also buffer, to a small margin, then the load and
# slew pass once more
export ECO_LAST_SETUP_MARGIN = 0.05
export ECO_LAST_SETUP_SEQUENCE = sizeup,buffer
export ECO_LAYER_ADJUSTMENTS = Metal2 0.40 Metal3 0.20 Metal4 0.10 Metal5 0.10
# the test clock muxes' shift-mode latency on the routed database
# (flow/savaii_eq/clock_test.tcl), on with the padded tree off: in run 65 the
# receive unit's falling-edge registers read 4.046 ns in shift mode against a
# mean of 2.536 ns over the port registers, and sign-off's shift-mode port
# skew 1.5105 ns against 1.5 ns
export CLOCK_TEST_ROUTED = 1
export CLOCK_TEST_REACH = 200
export CLOCK_TEST_FEED_CELL = sg13g2_buf_8
# decap cells break the kit's Metal1 spacing once the nets are routed, so only
# plain fill goes in after routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS += $(EQ_MF_VIEWS)/6_final.gds
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ANTENNA_ROUNDS = 5
