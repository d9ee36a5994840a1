# Each proc stops the flow with an error, so that a broken floorplan or constraint never reaches a later stage.

proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round(0.054 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site} {
            lappend faults "$name is off the site grid"
        }
        # The macros' M4 pins sit on a 48 nm grid from the die origin, as do the M4 tracks.
        if {[$box yMin] % round(0.048 * $dbu)} {
            lappend faults "$name is off the M4 track grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength $macros] legal"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "supply net $net is broken: $message"
        }
    }
    puts "supplies: every supply pin on its net, grid whole"
}

proc check_constraints {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
    set lines [lsearch -all -inline -not -regexp [split $report \n] {^\s*$}]
    if {[llength $lines]} {
        error "constraints leave timing open:\n[join [lrange $lines 0 20] \n]"
    }
    puts "constraints: every endpoint constrained"
}

# Violations in a DRC report that detailed_route wrote with -output_drc. A report that is missing or holds a
# line that is neither a violation record nor one of its fields stops the flow: no report is never no violations.
proc route_violations {path} {
    if {![file exists $path]} {
        error "detailed route: DRC report $path is missing"
    }
    if {[catch {open $path} file]} {
        error "detailed route: DRC report $path cannot be read: $file"
    }
    set count 0
    set line_number 0
    while {[gets $file line] >= 0} {
        incr line_number
        if {[regexp {^\s*violation type:} $line]} {
            incr count
        } elseif {![regexp {^\s*$|^\s*(srcs|bbox|comment)\s*[:=]|^\s+\S} $line]} {
            close $file
            error "detailed route: DRC report $path line $line_number cannot be read: $line"
        }
    }
    close $file
    return $count
}
