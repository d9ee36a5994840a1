# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

# MODE
# scan_en is left free, so that its tree to every SE pin and clock-gate test enable is timed with the 2 ns
# budget of every input. Shift paths and the capture paths around them are then both timed at 10 ns.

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
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 4 $outputs

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
