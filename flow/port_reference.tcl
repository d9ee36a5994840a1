# The register whose clock arrival lies nearest the mean arrival at one corner, as the sign-off command's SDC
# procedures pick it in a session of that corner alone: rising-edge registers only, without macros and clock gates,
# each arrival midway between early and late, and the first name where two lie equally near. Returns its clock pin
# and that pin's early and late arrival.
proc nearest_mean_register {clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
        lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}] $pin $early $late]
    }
    if {![llength $arrivals]} { error "no register has a propagated arrival of $clock at corner $corner" }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
    set ranked [lmap entry $arrivals { list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry }]
    lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 3 5
}
