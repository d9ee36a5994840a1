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
