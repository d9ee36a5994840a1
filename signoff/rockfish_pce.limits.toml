# Rockfish-PCE sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeram7_64x28 = 1.0, fakeram_32x46 = 1.0 }

# CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["rf_*", "sp_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["cmd_*", "reg_*", "rst_n", "scan_*", "clk"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_save_cycles"
max = 3150

[[goal]]
figure = "bench_restore_latency_cycles"
max = 8

# OUTLINE
# Frozen with the RTL: 368 x 93.2 um, sized for 46% utilization of the scan netlist and macros.
[[goal]]
figure = "die_area_um2"
max = 34298
