# Global-route wires across one vertical line of the west end, by layer and by what they connect.
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set line_um [expr {[info exists ::env(CUT_X)] ? $::env(CUT_X) : 80.0}]
set line [expr {round($line_um * $dbu)}]

# A net's guide that spans the line on a horizontal layer is one wire across it on that layer. A net is named by
# the registers and ports it reaches through buffers and inverters, both ways.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc reached_names {net depth seen} {
    upvar $seen visited
    if {[info exists visited([$net getId])] || $depth > 8} { return {} }
    set visited([$net getId]) 1
    set names {}
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend names [$inst getName]
            continue
        }
        foreach other [$inst getITerms] {
            if {![$other isInputSignal] && ![$other isOutputSignal]} continue
            set next [$other getNet]
            if {$next eq "NULL" || [$next isSpecial]} continue
            lappend names {*}[reached_names $next [expr {$depth + 1}] visited]
        }
    }
    return $names
}

proc group_of {net} {
    if {[$net getSigType] eq "CLOCK"} { return clock }
    array set visited {}
    set text [join [reached_names $net 0 visited] " "]
    foreach {pattern group} {
        {scan_en} scan_enable
        {flip_mask|flip_first_bit|flip_second} flip_mask
        {axi_wdata|axi_wstrb|g_w_out|w_head|w_fifo|wfifo|w_in_|w_beat_data|u_save_ram|s1_data|s1_syndrome} W
        {axi_rdata|rd_beat_data|station} R
        {axi_aw|axi_ar|aw_entry|ar_entry|length_entry} AW_AR
        {g_lane} lane
    } {
        if {[regexp $pattern $text]} { return $group }
    }
    return other
}

set counts {}
set total 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides [$net getGuides]
    if {[llength $guides]} { incr guided }
    set layers {}
    foreach guide $guides {
        set box [$guide getBox]
        set layer [$guide getLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} continue
        if {[$box xMin] < $line && [$box xMax] > $line} { dict set layers [$layer getName] 1 }
    }
    if {![dict size $layers]} continue
    set group [group_of $net]
    foreach layer [dict keys $layers] {
        dict incr counts "$layer $group"
        dict incr counts "$layer all"
        incr total
    }
}
if {$guided == 0} { error "west crossings: the database holds no global-route guides" }

set report [open $::env(REPORT) w]
puts $report [format "wires across x = %.1f um in the global-route guides, by layer and group" $line_um]
set groups {W R AW_AR lane clock scan_enable flip_mask other all}
puts $report [format "%-6s %s" layer [join [lmap group $groups { format %11s $group }] ""]]
foreach layer {M2 M4 M6} {
    set row [lmap group $groups { expr {[dict exists $counts "$layer $group"] ? [dict get $counts "$layer $group"] : 0} }]
    puts $report [format "%-6s %s" $layer [join [lmap value $row { format %11d $value }] ""]]
}
puts $report "total $total"
close $report
set file [open $::env(REPORT)]
puts [read $file]
close $file
