include = "signoff/eq_mf.limits.toml"
design = "designs/eq_mf.json"

# The partition after the tap-window ECO, at its own limits. It runs from the
# patched copy of the tree (make eco-src), whose designs/eq_mf.json lists the
# window module; make links the copy's build/flow to the main tree's, so that
# the databases and GDS lie inside the tree that is signed off.
[vars]
work = "build/flow"
stage = "6_final"

[files]
synth = "$work/eq_mf_eco/results/ihp-sg13g2/eq_mf/base/1_2_yosys.v"
odb = "$work/eq_mf_eco/results/ihp-sg13g2/eq_mf/base/$stage.odb"
gds = "$work/eq_mf_eco/results/ihp-sg13g2/eq_mf/base/6_final.gds"

# frozen.odb is the ECO's byte copy of the frozen partition's 6_final.odb
[frozen]
start = "$work/eq_mf_eco/results/ihp-sg13g2/eq_mf/base/frozen.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["u_window.*"]
reason = "u_window holds the added window logic, registers, leaf clock buffers and their enable and port buffers"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/eq_mf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_mf_shift.sdc"]

[timing]
max_fanout = 8

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.36]
output_ns = [0.0, 4.36]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the frozen partition's chains are stitched after placement, and the ECO splices its registers into them"

[[allow]]
what = "constant_output"
names = ["reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]"]
reason = "bits 15:12 of the tap words read zero (interface, register map)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "bits 15:12 of the tap words ignore writes (interface, register map)"

# size and reach of the ECO, recorded without a bound
[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
