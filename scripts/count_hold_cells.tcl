source [file join [file dirname [info script]] .. flow hold_cells.tcl]
read_db $::env(IN_DB)

set counts [hold_cell_counts]
set report [open $::env(REPORT) w]
puts $report "placed cells [dict get $counts cells] (no fill or tap cells)"
puts $report [format "standard-cell area %.1f um2" [dict get $counts area]]
puts $report "hold cells [dict get $counts hold_cells] inserted, [dict get $counts port_delay_cells] port buffers made delay cells, [expr {[dict get $counts hold_cells] + [dict get $counts port_delay_cells]}] in all"
foreach class {input_port scan_link macro_input other} {
    puts $report [format "hold cells %-17s %6d" $class [dict get $counts $class]]
}
puts $report [format "hold cells %-17s %6d" port_buffer_delay [dict get $counts port_delay_cells]]
close $report
