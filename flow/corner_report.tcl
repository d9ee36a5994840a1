# Worst and total slack at each corner, one line per check with its worst endpoint, appended to $path and the log.
# The flow's SDC leaves scan_en free, so the caller holds it for the mode whose checks are reported.
proc report_corner_slack {path mode checks} {
    set report [open $path a]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach check $checks {
            set side [dict get {setup max hold min} $check]
            set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [get_property $end slack]}]
            }
            set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            set line [format "%-5s %-2s %-5s worst %7.1f ps  total %9.1f ps  failing endpoints %d  at %s" $mode $corner \
                $check [get_property $worst slack] $total [llength $ends] [get_full_name [get_property $worst endpoint]]]
            puts $report $line
            puts $line
        }
    }
    close $report
}
