include = "signoff/rockfish_pce.limits.toml"
design = "design.json"
# The SDC audit of the functional SS view ran past the default 60-minute time-out on release 2.1's layout.
patience = 2

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rockfish_pce.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rockfish_pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rockfish_pce_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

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

[[fault]]
name = "scan_links_swapped"
build = "python3 tests/cases/faults/damage_scan_netlist.py swap build/flow/2_place.v"
command = "make check-scan"
says = "scan shift: FAIL"
needs = ["build/flow/2_place.v"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/cases/faults/damage_scan_netlist.py enable build/flow/2_place.v"
command = "make check-scan"
says = "scan shift: FAIL"
needs = ["build/flow/2_place.v"]

[[fault]]
name = "restore_macro_upright"
build = "python3 tests/cases/faults/damage_def.py flip build/flow/2_place.def"
command = "python3 scripts/check_floorplan.py --def build/flow/2_place.def --settings flow/settings.tcl --config flow/config.mk"
says = "not mirrored (MY)"
needs = ["build/flow/2_place.def"]

[[fault]]
name = "all_cells_slvt"
build = "python3 tests/cases/faults/damage_def.py slvt build/flow/2_place.def"
command = "python3 scripts/check_vt_mix.py --def build/flow/2_place.def"
says = "SLVT over 25.0%"
needs = ["build/flow/2_place.def"]

[[fault]]
name = "register_file_pins_swapped"
build = "python3 tests/cases/faults/damage_pins.py build/flow/2_place.def"
command = "python3 scripts/check_pins.py --def build/flow/2_place.def --table build/flow/pins.csv"
says = "north edge out of order"
needs = ["build/flow/2_place.def", "build/flow/pins.csv"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/cases/faults/damage_lef.py move build/views/rockfish_pce.lef"
command = "python3 scripts/check_lef.py --lef build/views/rockfish_pce.lef --def build/flow/6_final.def"
says = "check_lef: FAIL"
needs = ["build/views/rockfish_pce.lef", "build/flow/6_final.def"]

[[fault]]
name = "route_report_missing"
build = "rm build/flow/5_eco.drc.rpt"
command = "make check-route"
says = "DRC report build/flow/5_eco.drc.rpt is missing"
needs = ["build/flow/5_eco.drc.rpt"]

[[fault]]
name = "trunk_wire_tapered"
build = "python3 tests/cases/faults/damage_trunk.py build/flow/6_final.def"
command = "make check-trunk"
says = "trunk widths: FAIL"
needs = ["build/flow/6_final.def"]

[[fault]]
name = "event_valid_without_reset"
patch = "tests/cases/faults/event_valid_without_reset.patch"
command = "make check-reset"
says = "reset check: FAIL"

[[fault]]
name = "wvalid_after_internal_reset"
patch = "tests/cases/faults/wvalid_after_internal_reset.patch"
fails = "bench"

[[fault]]
name = "table_error_dropped"
patch = "tests/cases/faults/table_error_dropped.patch"
fails = "bench"

[[fault]]
name = "w_fifo_read_pointer_offset"
patch = "tests/cases/faults/w_fifo_read_pointer_offset.patch"
fails = "bench"

[[allow]]
what = "unread_input"
names = ["axi_rid", "cmd_req_data[32]", "cmd_req_data[33]", "cmd_req_data[34]", "cmd_req_data[35]",
         "cmd_req_data[36]", "cmd_req_data[37]", "cmd_req_data[38]", "cmd_req_data[39]", "cmd_req_data[40]",
         "cmd_req_data[41]", "cmd_req_data[42]", "cmd_req_data[43]", "cmd_req_data[44]", "cmd_req_data[45]",
         "cmd_req_data[46]", "cmd_req_data[47]", "cmd_req_data[48]", "cmd_req_data[49]", "cmd_req_data[50]",
         "cmd_req_data[51]", "cmd_req_data[52]", "cmd_req_data[53]", "cmd_req_data[54]", "cmd_req_data[55]",
         "cmd_req_data[56]", "cmd_req_data[57]", "cmd_req_data[58]", "cmd_req_data[59]", "reg_addr[0]", "reg_addr[1]"]
reason = "read data returns in request order because every read carries ARID 0, command bits 59:32 are zero by the interface note and ignored, and register addresses are word aligned"
