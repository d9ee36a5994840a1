include = "signoff/rockfish_pce.limits.toml"
design = "build/eco/src/design.json"

[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/rockfish_pce.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rockfish_pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rockfish_pce_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/eco/src/rtl/macros/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot",
         "axi_arid", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot"]
reason = "the AXI manager issues only INCR bursts of 64-byte beats with fixed lock, cache and protection attributes, and every read carries ARID 0, as the interface note states"


[[allow]]
what = "unread_input"
names = ["axi_rid", "cmd_req_data[32]", "cmd_req_data[33]", "cmd_req_data[34]", "cmd_req_data[35]",
         "cmd_req_data[36]", "cmd_req_data[37]", "cmd_req_data[38]", "cmd_req_data[39]", "cmd_req_data[40]",
         "cmd_req_data[41]", "cmd_req_data[42]", "cmd_req_data[43]", "cmd_req_data[44]", "cmd_req_data[45]",
         "cmd_req_data[46]", "cmd_req_data[47]", "cmd_req_data[48]", "cmd_req_data[49]", "cmd_req_data[50]",
         "cmd_req_data[51]", "cmd_req_data[52]", "cmd_req_data[53]", "cmd_req_data[54]", "cmd_req_data[55]",
         "cmd_req_data[56]", "cmd_req_data[57]", "cmd_req_data[58]", "cmd_req_data[59]", "reg_addr[0]", "reg_addr[1]"]
reason = "read data returns in request order because every read carries ARID 0, command bits 59:32 are zero by the interface note and ignored, and register addresses are word aligned"

[frozen]
start = "$flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# frozen except: begin
# Written by scripts/eco_frozen.py from the ECO's edit list: the cells it sweeps, then the registers and clock buffers it adds.
except = [
    "_070175_", "_070183_", "_070188_", "_070192_", "_070195_", "_070199_",
    "_070200_", "_070201_", "_070203_", "_070204_", "_070205_", "_070206_",
    "_070207_", "_070208_", "_070209_", "_070210_", "_070211_", "_070212_",
    "_070213_", "_070214_", "_070215_", "_070216_", "_070217_", "_070218_",
    "_070219_", "_070220_", "_070221_", "_070222_", "_070223_", "_070224_",
    "_070225_", "_070226_", "_070227_", "_070228_", "_070229_", "_070230_",
    "_070231_", "_070232_", "_070233_", "_070234_", "_070235_", "_070236_",
    "_070237_", "_070238_", "_070239_", "u_axi.length_wce\\[0\\]$_DFFE_PP_", "u_axi.length_wce\\[1\\]$_DFFE_PP_", "u_axi.length_wce\\[2\\]$_DFFE_PP_",
    "u_axi.length_wce\\[3\\]$_DFFE_PP_", "u_axi.length_wce\\[4\\]$_DFFE_PP_", "u_axi.length_wce\\[5\\]$_DFFE_PP_", "u_axi.length_wce\\[6\\]$_DFFE_PP_", "u_axi.length_wce\\[7\\]$_DFFE_PP_", "u_axi.w_bad_fill$_DFF_P_",
    "u_axi.w_bad_wce$_DFF_P_", "u_seq.bad_fill$_DFF_P_", "u_seq.bad_fill_wce$_DFF_P_", "u_seq.save_slot_pending$_DFFE_PP_", "u_stg.desc_slot\\[0\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[0\\]\\[1\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[0\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[0\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[0\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[10\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[10\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[10\\]\\[2\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[10\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[10\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[11\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[11\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[11\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[11\\]\\[3\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[11\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[12\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[12\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[12\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[12\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[12\\]\\[4\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[13\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[13\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[13\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[13\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[13\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[14\\]\\[0\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[14\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[14\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[14\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[14\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[15\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[15\\]\\[1\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[15\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[15\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[15\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[1\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[1\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[1\\]\\[2\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[1\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[1\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[2\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[2\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[2\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[2\\]\\[3\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[2\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[3\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[3\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[3\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[3\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[3\\]\\[4\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[4\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[4\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[4\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[4\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[4\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[5\\]\\[0\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[5\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[5\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[5\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[5\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[6\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[6\\]\\[1\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[6\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[6\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[6\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[7\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[7\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[7\\]\\[2\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[7\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[7\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[8\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[8\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[8\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[8\\]\\[3\\]$_DFFE_PP_",
    "u_stg.desc_slot\\[8\\]\\[4\\]$_DFFE_PP_", "u_stg.desc_slot\\[9\\]\\[0\\]$_DFFE_PP_", "u_stg.desc_slot\\[9\\]\\[1\\]$_DFFE_PP_", "u_stg.desc_slot\\[9\\]\\[2\\]$_DFFE_PP_", "u_stg.desc_slot\\[9\\]\\[3\\]$_DFFE_PP_", "u_stg.desc_slot\\[9\\]\\[4\\]$_DFFE_PP_",
    "u_stg.e3_slot\\[0\\]$_DFF_P_", "u_stg.e3_slot\\[1\\]$_DFF_P_", "u_stg.e3_slot\\[2\\]$_DFF_P_", "u_stg.e3_slot\\[3\\]$_DFF_P_", "u_stg.e3_slot\\[4\\]$_DFF_P_", "u_stg.e4_slot\\[0\\]$_DFF_P_",
    "u_stg.e4_slot\\[1\\]$_DFF_P_", "u_stg.e4_slot\\[2\\]$_DFF_P_", "u_stg.e4_slot\\[3\\]$_DFF_P_", "u_stg.e4_slot\\[4\\]$_DFF_P_", "u_stg.e5_slot\\[0\\]$_DFF_P_", "u_stg.e5_slot\\[1\\]$_DFF_P_",
    "u_stg.e5_slot\\[2\\]$_DFF_P_", "u_stg.e5_slot\\[3\\]$_DFF_P_", "u_stg.e5_slot\\[4\\]$_DFF_P_", "u_stg.reserve_slot\\[0\\]$_DFF_P_", "u_stg.reserve_slot\\[1\\]$_DFF_P_", "u_stg.reserve_slot\\[2\\]$_DFF_P_",
    "u_stg.reserve_slot\\[3\\]$_DFF_P_", "u_stg.reserve_slot\\[4\\]$_DFF_P_", "u_stg.rs_ecc_slot\\[0\\]$_DFF_P_", "u_stg.rs_ecc_slot\\[1\\]$_DFF_P_", "u_stg.rs_ecc_slot\\[2\\]$_DFF_P_", "u_stg.rs_ecc_slot\\[3\\]$_DFF_P_",
    "u_stg.rs_ecc_slot\\[4\\]$_DFF_P_", "eco_clock_buffer_0", "eco_clock_buffer_1", "eco_clock_buffer_10", "eco_clock_buffer_11", "eco_clock_buffer_12",
    "eco_clock_buffer_13", "eco_clock_buffer_2", "eco_clock_buffer_3", "eco_clock_buffer_4", "eco_clock_buffer_5", "eco_clock_buffer_6",
    "eco_clock_buffer_7", "eco_clock_buffer_8", "eco_clock_buffer_9",
]
# frozen except: end
reason = "release 1.2 is a functional ECO on the routed database of release 1.1: only the changed registers' cones are added, and what they leave dead is removed"

[[fault]]
name = "eco_register_without_twin"
build = "python3 tests/cases/faults/damage_eco_cones.py build/eco/cones.json"
command = "make check-eco-edits"
says = "has no twin in the database"
needs = ["build/eco/cones.json", "build/eco/synth/rockfish_pce.v", "build/flow/6_final.v", "build/flow/6_final.def"]

# ECO SIZE
# The patch adds 118 registers, and the patched netlist's cones of the 123 changed registers hold 438 logic
# cells, which is the most the copy can add; repair and hold cells may add a tenth more.
[[goal]]
figure = "cells_added"
max = 612

# Only the old cones of the five changed error_slot registers can die: 108 cells in the release's synthesized
# netlist, with about half as many again in repair buffers and hold cells in its routed database.
[[goal]]
figure = "cells_removed"
max = 162

# Every start cell is locked while the new ones are legalized, and kept from the repair.
[[goal]]
figure = "cells_moved"
max = 0

# One start cell changes its threshold in place: rf_wreq_ready's input hold buffer, from RVT to LVT, on the only
# endpoint of release 1.1 below 40 ps of setup at SS, so that the moved port reference and the new wires'
# coupling do not spend release 1.1's setup (flow/eco_functional.tcl, RECOVERY).
[[goal]]
figure = "cells_resized"
max = 1

# A rerouted net has a pin on an added or removed cell, or lost its wire beside one: at most about three nets
# a cell for the 774 cells that the two bounds above allow.
[[goal]]
figure = "nets_rerouted"
max = 2300

# RELEASE 1.1 MARGINS
# Figures of release 1.1's sign-off (setup +34.9 ps at SS, hold +1.0 ps at FF) that the ECO may not spend.
[[goal]]
figure = "setup_slack_ns"
min = 0.034883

[[goal]]
figure = "hold_slack_ns"
min = 0.001021

# Release 1.1 dropped 2.151% at the workload's power. The added cells carry about 0.6% of the cells and a share of
# the clock's load, so the drop may rise by 0.01 point and no more.
[[goal]]
figure = "ir_drop_pct"
max = 2.161

# The patched bench on the release 1.1 RTL: the copy is made again without the RTL patch, and test=ecc must
# fail on the wave slot of its cause 5 and 6 events.
[[fault]]
name = "eco_bench_on_release_rtl"
build = "python3 scripts/eco_tree.py --out build/eco/src --patch eco/2_model.patch --patch eco/3_bench.patch"
fails = "bench:run/test=ecc"
