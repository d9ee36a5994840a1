# HOLD CELLS BY CLASS
# A hold cell is one that hold repair or the ECO stage inserted (instance names hold* and eco_hold*). Each chain
# of them is followed forward to the pins it feeds and back to its source: a chain that ends on a scan input is a
# scan link, one that ends on macro pins only is a macro input, one that starts at an input port or its port
# buffer is an input port, and the rest are other paths. The port buffers that the clock-tree stage made delay
# cells (HB*) for hold are a class of their own: they are not inserted cells, but they are there for hold.

proc is_hold_cell {inst} {
    regexp {^(hold|eco_hold)[0-9]*} [$inst getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Pins at the far end of a chain of hold cells
proc chain_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_hold_cell $inst]} {
                lappend nets [output_net $inst]
            } else {
                lappend loads $iterm
            }
        }
        if {[llength [$net getBTerms]]} { lappend loads port }
    }
    return $loads
}

# Driver at the near end: an input port, its port buffer (a one-input cell on the port net), or any other cell
proc chain_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return input_port }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return other }
        set inst [$driver getInst]
        if {[is_hold_cell $inst]} {
            set net [input_net $inst]
            continue
        }
        set upstream [input_net $inst]
        if {$upstream ne "NULL" && [llength [$inst getITerms]] <= 4} {
            foreach bterm [$upstream getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return input_port }
            }
        }
        return other
    }
    return other
}

# Placed cells without fill and taps, their standard-cell area in um2, and the hold cells by class
proc hold_cell_counts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 area 0.0 hold_cells 0 port_delay_cells 0 input_port 0 scan_link 0 macro_input 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$inst getName]] || [string match TAP* [$inst getName]]} continue
        dict incr counts cells
        if {![$master isBlock]} {
            dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        if {[string match HB* [$master getName]] && ![is_hold_cell $inst]} {
            set net [input_net $inst]
            if {$net ne "NULL"} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} { dict incr counts port_delay_cells; break }
                }
            }
        }
        if {![is_hold_cell $inst]} continue
        dict incr counts hold_cells

        set loads [chain_loads [output_net $inst]]
        set on_scan_input [llength $loads]
        foreach load $loads {
            if {$load eq "port" || [[$load getMTerm] getName] ne "SI"} { set on_scan_input 0 }
        }
        set on_macro [llength $loads]
        foreach load $loads {
            if {$load eq "port" || ![[[$load getInst] getMaster] isBlock]} { set on_macro 0 }
        }
        if {$on_scan_input} {
            set class scan_link
        } elseif {$on_macro} {
            set class macro_input
        } elseif {[chain_source [input_net $inst]] eq "input_port"} {
            set class input_port
        } else {
            set class other
        }
        dict incr counts $class
    }
    return $counts
}
