# design
export DESIGN_NAME = eq_mf
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(EQ_MF_SOURCES)
export SDC_FILE = constraints/eq_mf_flow.sdc
export BLOCK_SDC = $(SDC_FILE)

SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/$(SRAM).gds
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(SRAM_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(STDCELL_LIB)_typ_1p20V_25C.lib $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS ?= slow fast

# synthesis
# abc maps at the slow corner with its area script, which maps for delay and is
# the faster one on this kit, and its buffers go at the floorplan
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = flow/eq_mf/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/eq_mf/macros.tcl
export IO_CONSTRAINTS = flow/eq_mf/pins.tcl
export TAPCELL_TCL = flow/rows.tcl
# rows stop 3 um short of a macro's side, since a cell's NWell and Metal1 rail
# beside the SRAM's own break the kit's NWell, nBuLay and Metal1 spacing
export ROW_HALO = 3.0
export PDN_TCL = flow/eq_mf/pdn.tcl
export CORE_UTILIZATION_TARGET = 52
export STRIP_WIDTH = 80
export CHANNEL_MIN = 120
export BACK_GAP = 7.56
# east pins above the chip's feedback columns (pins.tcl)
export EAST_PINS_FROM = 840
export EAST_PINS_TO = 1180
# a row that ends on a macro's edge puts its Metal1 rail over the SRAM's own
# Metal1 there, so the rows beside each macro's long edges are cut
export ROW_HALO_Y = 0.1
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl

# placement
export POST_GLOBAL_PLACE_TCL = flow/connect.tcl
export POST_RESIZE_TCL = flow/connect.tcl
export POST_DETAIL_PLACE_TCL = flow/place.tcl
export PRE_IO_PLACEMENT_TCL = flow/eq_mf/pins.tcl
export PLACE_DENSITY = 0.60
export WIRE_CAP_SCALE = 1.3
export HOLD_SLACK_MARGIN = 0.08

# clock tree
# liberty limits fanout to 8, and that binds the tree as well
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/eq_mf/cts_macros.tcl
export POST_CTS_TCL = flow/eq_mf/cts.tcl
export SRAM_CLOCK_LEAD = 0.4
# clock latency padding (flow/clock_balance.tcl), after the tree and again
# after the strip buffers: registers whose branch leads the
# CLOCK_BALANCE_QUANTILE of all registers' arrival get buffers ahead of the
# branch, CLOCK_BALANCE_DELAY ns each. With CLOCK_BALANCE_ROUTED, run 50 met
# the skew target (0.293 ns at slow); its sign-off missed a load limit by
# 2 fF, which the load pass after the antenna stage took away in trial run 52
export CLOCK_BALANCE = 1
export CLOCK_BALANCE_QUANTILE = 1.0
export CLOCK_BALANCE_STEP = 0.07
export CLOCK_BALANCE_DELAY = 0.155
export CLOCK_BALANCE_CELL = sg13g2_buf_2
export CLOCK_BALANCE_PASSES = 3

# views
# views come from the built tree, since before it the clock net reaches every
# register unbuffered and the views would carry its latency
export ABSTRACT_SOURCE = 4_cts

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/eq_mf/route.tcl
# sign-off's slow corner reads long nets heavier than the flow's estimate, and
# the SRAM inputs' 0.595 ns slew limit was missed by 0.07 ns
export SLEW_MARGIN = 25
# repair keeps the strip buffers of route.tcl, which are not set dont_touch
# because hold repair stops with RSZ-3009 on a driver whose only load is one
export SKIP_BUFFER_REMOVAL = 1

# finishing
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.05
export ECO_LAYER_ADJUSTMENTS = Metal2 0.20 Metal4 0.05
# clock latency padding on the routed database, twice, on sign-off's
# extraction, before the routed setup and hold repair
# (flow/eq_mf/clock_routed.tcl)
export CLOCK_BALANCE_ROUTED = 1
# a new buffer within this distance of a lane or sum band joins the band
export CLOCK_BALANCE_FENCE_REACH = 40
# decap cells break the kit's Metal1 spacing once the nets are routed, so only
# plain fill goes in after routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# repair and antenna rounds after routing extract with the kit's own rules,
# as sign-off does
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the eight TAP1 mask pins missed the SRAM's 0.595 ns input slew by 0.02 ns at
# sign-off (run 20), so the routed database gets a slew repair with margin
export ECO_SLEW_MARGIN = 10
export ANTENNA_ROUNDS = 5
# the load pass after the antenna diodes (flow/savaii_eq/load_buffer.tcl)
export LOAD_BUFFER_CELL = sg13g2_buf_4
