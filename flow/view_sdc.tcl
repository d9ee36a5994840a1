set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/view_ports.tcl

# FINAL NETLIST
# The parasitics go in ahead of the SDC, as sign-off reads them, because the SDC picks the register that the
# port budgets count from on the timed tree. Each mode reads its own sign-off SDC.
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PORT SLACK WITH THE PROJECT SDC
write_port_slack $::env(OUT_PORTS) $mode $corner

# CONSTRAINTS AS READ
set raw $::env(OUT_SDC).raw
write_sdc -no_timestamp -digits 4 $raw

# RESOLVED PORT DELAYS
# A port delay against a reference pin is written as a plain delay against clk, with the pin's clock arrival
# added: the late one on max delays and the early one on min delays, as this timer and sign-off's read it. The
# router reads an output's reference pin at the capture side instead (early for setup, with pessimism removal),
# which moved output budgets by about 30 ps at SS, so the resolved numbers are the form that every timer reads alike.
set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$}
set file [open $raw]
set lines [split [string trimright [read $file] \n] \n]
close $file
set references {}
set body {}
set resolved 0
foreach line $lines {
    if {[regexp {^#} $line]} continue
    # The period comes back from seconds with a float's last digit, so it is rounded to the femtosecond.
    if {[regexp {^(create_clock .*-period )([-0-9.]+)( .*)$} $line -> head period tail]} {
        set line "$head[format %.4f [expr {round($period * 1000) / 1000.0}]]$tail"
    }
    if {[regexp $pattern $line -> command kind value options pin ports]} {
        set side [expr {[regexp { -max( |$)} $options] ? "max" : "min"}]
        if {[regexp { -(rise|fall|clock_fall)( |$)} $options]} {
            error "unexpected port delay form: $line"
        }
        set arrival [get_property [get_pins $pin] arrival_${side}_rise]
        dict set references $pin $side $arrival
        set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        lappend body "$command [format %.4f $value] $options $ports"
        incr resolved
    } elseif {[string match *reference_pin* $line]} {
        error "unresolved reference pin: $line"
    } else {
        lappend body $line
    }
}
if {!$resolved} { error "no port delay counts from a reference register" }

# HAND-OFF SDC
set mean [mean_clock_arrival clk]
set out [open $::env(OUT_SDC) w]
puts $out "# $::env(DESIGN), $mode mode at [string toupper $corner], resolved from [file tail $::env(SDC)] on the final netlist and SPEF by [file tail [info script]]."
puts $out "# Port delays count from the mean clock arrival at the registers, [format %.2f $mean] ps at this corner, which they hold"
puts $out "# as the early and late arrival at the register nearest that mean:"
dict for {pin sides} $references {
    puts $out [format "#   %s  early %.2f ps  late %.2f ps" $pin [dict get $sides min] [dict get $sides max]]
}
puts $out [join $body \n]
close $out
file delete $raw

# SELF-CONTAINED
set file [open $::env(OUT_SDC)]
set text [read $file]
close $file
foreach word {source /opt ::env ::clock_tree_built at_mean_arrival reference_pin} {
    if {[string first $word $text] >= 0} { error "$::env(OUT_SDC) still holds '$word'" }
}
puts "view_sdc: $mode [string toupper $corner] mean arrival [format %.2f $mean] ps, $resolved port delays resolved"
