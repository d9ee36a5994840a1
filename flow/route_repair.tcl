# ROUTE REPAIR
# The router can leave a clock trunk net's 0.160 um wire with a jog beside a tap, a branch buffer or a bend of the
# run that breaks the M7 shape rules (a 0.032 um notch, a wrong-way piece), and routed again with the same seed it
# draws the same jog. The nets that the report's violations name lose their wires and are routed again with the
# router's next seed, at most three times. If violations are still left, every net whose global route passes
# within 2 um of one loses its wires too, so that the wide run has room, for at most three more seeds. The other
# wires stay, though the router may move them to make way. Returns the violations left, which the calling stage
# judges as before.
proc violation_nets {report} {
    set file [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return $nets
}

proc nets_near_violations {report margin_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin_um * $dbu)}]
    set boxes {}
    set file [open $report]
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]] {
        lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
            [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
    close $file
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach near $boxes {
                lassign $near nx0 ny0 nx1 ny1
                if {[$box xMin] < $nx1 && $nx0 < [$box xMax] && [$box yMin] < $ny1 && $ny0 < [$box yMax]} {
                    dict set nets [$net getName] $net
                    break
                }
            }
            if {[dict exists $nets [$net getName]]} break
        }
    }
    return $nets
}

proc repair_route_violations {report args} {
    set left [route_violations $report]
    for {set seed 1} {$left > 0 && $seed <= 6} {incr seed} {
        set nets [violation_nets $report]
        if {$seed > 3} { set nets [dict merge $nets [nets_near_violations $report 2.0]] }
        set taken 0
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        if {!$taken} break
        puts "route repair: seed $seed, $left violations, $taken nets routed again"
        detailed_route -or_seed $seed -output_drc $report {*}$args
        set left [route_violations $report]
    }
    return $left
}

# TRUNK WIDTHS
# Where the router cannot keep a trunk net's rule away from a pin it writes the wire at the default width, as a
# taper; beside two taps legalised one above the other in a crowded lane channel that ran 15 um on the mid-west
# branch net. The routed database is written as DEF and read by the project's trunk width check
# (scripts/check_trunk_widths.py, which make check-trunk runs on the final DEF). The nets it names lose their wires
# and are routed again with the router's next seed, at most three times, and then with every net whose global
# route passes within 2 um of a named segment, for at most three more seeds. Returns the number of failing
# segments left; a check that cannot run stops the stage.
proc trunk_width_faults {def_file} {
    write_def $def_file
    set lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    if {[catch {exec python3 $::env(TRUNK_CHECK) --def $def_file --lef $lef} text]} {
        if {![string match "*trunk widths: FAIL*" $text]} { error "trunk widths: the check did not run: $text" }
    } elseif {![string match "*trunk widths: PASS*" $text]} {
        error "trunk widths: the check gave no verdict: $text"
    }
    set faults {}
    foreach {all name layer x0 y0 x1 y1} [regexp -all -inline -line \
            {^trunk widths: (\S+) (M\d) \(([-0-9.]+), ([-0-9.]+)\) to \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend faults [list $name $x0 $y0 $x1 $y1]
    }
    if {[string match "*trunk widths: FAIL*" $text] && ![llength $faults]} {
        error "trunk widths: the check failed on no segment it named: $text"
    }
    return $faults
}

proc repair_trunk_widths {def_file args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set faults [trunk_width_faults $def_file]
    for {set seed 1} {[llength $faults] && $seed <= 6} {incr seed} {
        set nets {}
        set boxes {}
        foreach fault $faults {
            lassign $fault name x0 y0 x1 y1
            set net [$block findNet $name]
            if {$net ne "NULL"} { dict set nets $name $net }
            lappend boxes [list [expr {round((min($x0, $x1) - 2.0) * $dbu)}] [expr {round((min($y0, $y1) - 2.0) * $dbu)}] \
                [expr {round((max($x0, $x1) + 2.0) * $dbu)}] [expr {round((max($y0, $y1) + 2.0) * $dbu)}]]
        }
        if {$seed > 3} {
            foreach net [$block getNets] {
                if {[$net getSigType] ni {SIGNAL CLOCK}} continue
                foreach guide [$net getGuides] {
                    set box [$guide getBox]
                    set near 0
                    foreach b $boxes {
                        lassign $b bx0 by0 bx1 by1
                        if {[$box xMin] < $bx1 && $bx0 < [$box xMax] && [$box yMin] < $by1 && $by0 < [$box yMax]} { set near 1; break }
                    }
                    if {$near} { dict set nets [$net getName] $net; break }
                }
            }
        }
        set taken 0
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        if {!$taken} break
        puts "trunk repair: seed $seed, [llength $faults] default-width segments, $taken nets routed again"
        detailed_route -or_seed $seed {*}$args
        set faults [trunk_width_faults $def_file]
    }
    puts "trunk repair: [llength $faults] default-width segments left"
    return [llength $faults]
}
