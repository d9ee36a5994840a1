# CLOCK
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

# MODE
# scan_en is held low in functional operation, which turns every scan flop and clock gate into its capture form
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging, relocation and state macros ship a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28 */fakeram_32x46}]
# Their setup and hold requirements are typical too. The timer takes a check's late factor for setup and its early
# factor for hold, so both are 1.10: each requirement grows by 10%.
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28 */fakeram_32x46}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28 */fakeram_32x46}]

# DRIVERS AND LOADS
set rf_sp_inputs [get_ports {rf_* sp_*} -filter "direction == input"]
set rf_sp_outputs [get_ports {rf_* sp_*} -filter "direction == output"]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set east_inputs [get_ports {cmd_* reg_* scan_* rst_n} -filter "direction == input"]
set east_outputs [get_ports {cmd_* reg_* scan_*} -filter "direction == output"]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $rf_sp_inputs
set_load 4 $rf_sp_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $axi_inputs
set_load 8 $axi_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $east_inputs
set_load 4 $east_outputs

# PORT DELAYS
# Budgets outside the block (ps), for setup, and the minimum delay of every port. The flow's own constraints
# count the same numbers from other reference registers.
set rf_sp_budget 375
set axi_budget 515
set east_budget 470
set port_min_delay 0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# register file and scratchpad, abutting on the north and south edges
set_input_delay {*}$outside -max $rf_sp_budget $rf_sp_inputs
set_input_delay {*}$outside -min $port_min_delay $rf_sp_inputs
set_output_delay {*}$outside -max $rf_sp_budget $rf_sp_outputs
set_output_delay {*}$outside -min $port_min_delay $rf_sp_outputs

# AXI4 manager on the west edge
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min $port_min_delay $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min $port_min_delay $axi_outputs

# commands, register port, reset and scan on the east edge
set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min $port_min_delay $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min $port_min_delay $east_outputs
