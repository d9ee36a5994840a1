set corner $::env(CORNER)
set mode $::env(MODE)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corner_report.tcl

# FINAL DATABASE
# One mode and one corner, with the parasitics ahead of the constraints, as sign-off times them. The port delays
# then count from this corner's register nearest the mean arrival on the extracted tree.
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# MODE
# Functional mode reads the flow's constraints, which leave scan_en free, so it is held low here. Scan shift reads
# the shift constraints that sign-off reads.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# REPORTS
file delete $::env(REPORT)
report_corner_slack $::env(REPORT) $mode {setup hold}
if {$mode eq "func" && $corner eq "ss"} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(PATHS)
}

# ENDPOINTS
# Every endpoint's worst slack within reach of the worst one, for a comparison endpoint by endpoint with sign-off's.
set endpoints [open $::env(ENDPOINTS) w]
puts $endpoints "check\tendpoint\tslack_ps"
foreach {check side bound} {setup max 100.0 hold min 30.0} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound] {
        puts $endpoints "$check\t[get_full_name [get_property $end endpoint]]\t[format %.3f [get_property $end slack]]"
    }
}
close $endpoints

# PORT REFERENCE
# The register that the port delays of this mode and corner count from, for comparison with sign-off's.
source $::env(FLOW_DIR)/port_reference.tcl
lassign [nearest_mean_register clk $corner] reference early late
set line [format "%-5s %-2s reference %s early %.1f ps  late %.1f ps  mean arrival %.1f ps" $mode $corner \
    [get_full_name $reference] $early $late [mean_clock_arrival clk $corner]]
set report [open $::env(REPORT) a]
puts $report $line
close $report
puts $line
