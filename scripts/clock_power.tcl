# Power of the clock network at one corner, on sign-off's parasitics, with the timer's default activity.
set timing_corners [list [string tolower $::env(CORNER)]]
source $::env(FLOW_DIR)/corners.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
with_output_to_variable text { report_power -digits 4 }
set found [regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]
if {!$found} { error "no clock group in the power report" }
puts [format "clock power at %s: %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $::env(CORNER) \
    [expr {$total * 1000}] [expr {$internal * 1000}] [expr {$switching * 1000}] [expr {$leakage * 1000}]]
