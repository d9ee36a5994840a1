source $::env(FLOW_DIR)/corners.tcl

# DESIGN
# Functional mode as sign-off reads it: scan_en held low and the port budgets counted from the tree.
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period}]

proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# SINKS
# Every edge-triggered register, without macros and clock gates, whose outputs are clocks.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    dict set sinks [get_full_name $pin] $pin
}

# PORT REGISTERS
# Those that capture from an input port and those that launch to an output port.
set port_registers {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port]} continue
    set clock_pin "[get_full_name [get_cells -of_objects $endpoint]]/CLK"
    if {[dict exists $sinks $clock_pin]} { dict set port_registers $clock_pin 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[dict exists $sinks [get_full_name $pin]]} { dict set port_registers [get_full_name $pin] 1 }
}
if {![dict size $port_registers]} { error "no port register found" }

# DEPTH
# Cells from the clock port to each port register, clock gates included.
set depths {}
foreach name [dict keys $port_registers] {
    set net [[sta::sta_to_db_pin [dict get $sinks $name]] getNet]
    set depth 0
    while {$net ne $clock_port_net} {
        set driver [[$net getFirstOutput] getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
        incr depth
    }
    dict incr depths $depth
}

# ARRIVALS
set report [open $::env(REPORT) w]
puts $report [format "%-6s %8s %8s %8s %8s %8s  %s" corner mean_ps min_ps max_ps worst_ps over worst_register]
set failed 0
foreach corner $timing_corners {
    set arrivals {}
    dict for {name pin} $sinks {
        dict set arrivals $name [clock_arrival $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set lowest Inf
    set highest -Inf
    set worst 0.0
    set worst_name ""
    set over 0
    foreach name [dict keys $port_registers] {
        set arrival [dict get $arrivals $name]
        set lowest [expr {min($lowest, $arrival)}]
        set highest [expr {max($highest, $arrival)}]
        set off [expr {abs($arrival - $mean)}]
        if {$off > $limit} { incr over }
        if {$off > $worst} {
            set worst $off
            set worst_name $name
        }
    }
    puts $report [format "%-6s %8.1f %8.1f %8.1f %8.1f %8d  %s" $corner $mean $lowest $highest $worst $over $worst_name]
    if {$over} { set failed 1 }
}
puts $report "port registers [dict size $port_registers] of [dict size $sinks] registers, limit [format %.1f $limit] ps from the mean"
puts $report "depth below the clock port: [join [lmap {depth count} [lsort -integer -stride 2 $depths] { format "%d (%d)" $depth $count }] {, }]"
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$failed} {
    error "clock skew: port registers lie over [format %.1f $limit] ps from the mean arrival"
}
puts "clock skew: PASS"
