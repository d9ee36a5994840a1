set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/view_ports.tcl

# FRESH SESSION
# Only what chip integration receives: the final netlist, its SPEF, the kit's Liberty and the hand-off SDC.
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)
write_port_slack $::env(OUT_PORTS) $mode $corner
if {![info exists ::env(REPORT)]} { exit 0 }

proc macro_cell {pin} {
    set cell [get_cells -of_objects $pin]
    expr {[llength $cell] && [get_property $cell ref_name] in $::macro_masters}
}
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# REGISTERS
# Edge-triggered registers without the macros and clock gates, as the port budgets' mean counts them.
# An ICG whose SE is held at 1 passes no rising edge in the open timer, so in shift mode the registers behind the
# gates have no clock arrival. They are counted and left out.
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        incr unclocked
        continue
    }
    dict set sinks [get_full_name $pin] $arrival
}
set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]

# PORT REGISTERS
# Those that capture from an input and those that launch to an output.
set port_registers {}
set inputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set name "[get_full_name [get_cells -of_objects $endpoint]]/CLK"
    if {[dict exists $sinks $name]} { dict set port_registers $name [dict get $sinks $name] }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} { dict set port_registers $name [dict get $sinks $name] }
}
if {![dict size $port_registers]} { error "no port register found" }
set arrivals [lsort -real [dict values $port_registers]]
set lowest [lindex $arrivals 0]
set highest [lindex $arrivals end]
set farthest 0.0
dict for {name arrival} $port_registers { set farthest [expr {max($farthest, abs($arrival - $mean))}] }

# PATHS
proc path_lines {delay count} {
    set lines {}
    set estimates 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set macro [expr {[macro_cell $start] || [macro_cell $end]}]
        incr estimates $macro
        lappend lines [format "  %9.2f  %-3s %s -> %s" [get_property $path slack] [expr {$macro ? "est" : ""}] \
            [get_full_name $start] [get_full_name $end]]
    }
    list $estimates $lines
}
lassign [path_lines max 20] setup_estimates setup_lines
lassign [path_lines min 20] hold_estimates hold_lines
proc total_negative {delay} {
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
    }
    list $total $count
}
lassign [total_negative max] setup_tns setup_failing
lassign [total_negative min] hold_tns hold_failing
set setup_wns [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_wns [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]

# REPORT
set tag [string toupper $corner]
set timer [expr {[info commands ord::get_db] eq "" ? "the open timer" : "the router"}]
set out [open $::env(REPORT) w]
puts $out "$::env(DESIGN) extracted timing, $mode mode at $tag"
puts $out "Estimates: the 22 SRAM macros have a typical-only Liberty view, which every corner uses under a 10% derate."
puts $out "Every path that starts or ends at a macro pin is an estimate, marked est below: $setup_estimates of the 20 worst"
puts $out "setup paths and $hold_estimates of the 20 worst hold paths. The clock insertion, which has no macro on it, is not."
puts $out ""
puts $out "Read by $timer in a fresh session: [file tail $::env(NETLIST)], [file tail $::env(SPEF)], the kit's $tag Liberty and [file tail $::env(VIEW_SDC)]."
puts $out ""
puts $out "check   WNS (ps)   TNS (ps)   failing endpoints"
puts $out [format "setup  %9.2f  %9.2f   %d" $setup_wns $setup_tns $setup_failing]
puts $out [format "hold   %9.2f  %9.2f   %d" $hold_wns $hold_tns $hold_failing]
puts $out ""
puts $out "Clock insertion, midway between early and late arrival (ps)"
puts $out [format "  mean over %d registers (the port budgets' reference)  %7.2f" [dict size $sinks] $mean]
if {$unclocked} {
    puts $out "  $unclocked registers behind clock gates get no clock arrival in this mode and are left out"
}
puts $out [format "  port registers (%d)  minimum %7.2f  mean %7.2f  maximum %7.2f" [dict size $port_registers] \
    $lowest [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $highest]
puts $out [format "  port-register skew  %6.2f  (farthest from the mean %6.2f)" [expr {$highest - $lowest}] $farthest]
puts $out ""
puts $out "20 worst setup paths: slack (ps), startpoint -> endpoint"
puts $out [join $setup_lines \n]
puts $out ""
puts $out "20 worst hold paths: slack (ps), startpoint -> endpoint"
puts $out [join $hold_lines \n]
if {$mode eq "func"} {
    puts $out ""
    puts $out "Power at $tag, cells at the timer's default activity. The macros' figure comes from their typical view"
    puts $out "and is an estimate. Sign-off's power, from its workload activity, and its drop are in signoff.txt."
    with_output_to_variable power { report_power }
    puts $out $power
}
puts $out ""
puts $out "Worst setup path"
with_output_to_variable text { report_checks -path_delay max -format full_clock_expanded -digits 2 }
puts $out $text
puts $out "Worst hold path"
with_output_to_variable text { report_checks -path_delay min -format full_clock_expanded -digits 2 }
puts $out $text
close $out
puts "view_timing: $mode $tag setup [format %.2f $setup_wns] ps, hold [format %.2f $hold_wns] ps"
