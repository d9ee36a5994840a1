# The worst paths through each interface's ports, a line each: mode, corner, interface, check, rank, slack,
# startpoint and endpoint. Both the session that resolves the hand-off SDC and a fresh one write this table.
proc write_port_slack {path mode corner {count 5}} {
    set interfaces [dict create \
        rf_sp_in [get_ports {rf_* sp_*} -filter "direction == input"] \
        rf_sp_out [get_ports {rf_* sp_*} -filter "direction == output"] \
        axi_in [get_ports axi_* -filter "direction == input"] \
        axi_out [get_ports axi_* -filter "direction == output"] \
        east_in [get_ports {cmd_* reg_* scan_* rst_n} -filter "direction == input"] \
        east_out [get_ports {cmd_* reg_* scan_*} -filter "direction == output"]]
    set out [open $path w]
    puts $out [join {mode corner interface check rank slack_ps startpoint endpoint} \t]
    dict for {interface ports} $interfaces {
        set side [expr {[string match *_in $interface] ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count $count \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} { error "no $check path $side $interface" }
            set rank 0
            foreach path $paths {
                incr rank
                puts $out [join [list $mode $corner $interface $check $rank [format %.4f [get_property $path slack]] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
            }
        }
    }
    close $out
}
