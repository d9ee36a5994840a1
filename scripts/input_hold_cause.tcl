# Input-port hold at FF. An input's minimum delay counts from the reference register's early clock arrival, and
# the capture register checks hold at its own late arrival. For the worst hold path from each input port, the
# distance between the two is split into skew (the capture register's mean arrival against the reference's) and
# the derate gap (half the early-to-late spread at each of the two registers).
set timing_corners {ff}
source $::env(FLOW_DIR)/corners.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC_VIEW)

proc arrivals {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# REFERENCE REGISTER
set reference ""
set file [open $::env(SDC_VIEW)]
while {[gets $file line] >= 0} {
    if {[regexp {^#\s+(\S+)\s+early ([-0-9.]+) ps\s+late ([-0-9.]+) ps} $line -> reference reference_early reference_late]} break
}
close $file
if {$reference eq ""} { error "no reference register in $::env(SDC_VIEW)" }
set reference_mean [expr {($reference_early + $reference_late) / 2}]

# WORST PATH FROM EACH INPUT
# A path is read out before any arrival is asked for, which can free it.
set out [open $::env(REPORT) w]
puts $out [format "reference %s early %.1f late %.1f mean %.1f ps at FF" $reference $reference_early $reference_late $reference_mean]
puts $out [join {port slack_ps capture_early_ps capture_late_ps skew_ps derate_gap_ps endpoint} \t]
set rows 0
set sum_skew 0.0
set sum_gap 0.0
set sum_slack 0.0
foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -from $port -path_delay min]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint_pin [get_property $path endpoint]
    set endpoint [get_full_name $endpoint_pin]
    set cell [get_cells -of_objects $endpoint_pin]
    if {[get_property $cell ref_name] in $macro_masters} continue
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
        if {[string match */CLK [get_full_name $pin]]} { set clock_pin $pin }
    }
    if {$clock_pin eq ""} continue
    lassign [arrivals $clock_pin] early late
    if {![string is double -strict $early] || abs($early) > 1e6} continue
    set skew [expr {($early + $late) / 2 - $reference_mean}]
    set gap [expr {($late - $early) / 2 + ($reference_late - $reference_early) / 2}]
    puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" [get_full_name $port] $slack $early $late $skew $gap $endpoint]
    incr rows
    set sum_skew [expr {$sum_skew + $skew}]
    set sum_gap [expr {$sum_gap + $gap}]
    set sum_slack [expr {$sum_slack + $slack}]
}
close $out
if {!$rows} { error "no input hold path read" }
puts [format "input hold cause: %d ports, mean slack %.1f ps, capture register against the reference: mean skew %+.1f ps, mean derate gap %.1f ps" \
    $rows [expr {$sum_slack / $rows}] [expr {$sum_skew / $rows}] [expr {$sum_gap / $rows}]]
