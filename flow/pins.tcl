set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# LANE SPANS
# Pins follow the macros as placed: a lane spans from its restore macro to its save macro.
set lane_span {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set place [staging_place $name]
    if {[llength $place]} {
        set box [$inst getBBox]
        dict set lane_span {*}$place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
proc lane_region {edge lane} {
    upvar lane_span lane_span
    set west [lindex [dict get $lane_span $lane restore] 0]
    set east [lindex [dict get $lane_span $lane save] 1]
    return [format "%s:%.3f-%.3f" $edge $west $east]
}
proc bits {port first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} { lappend names "$port\[$bit\]" }
    return $names
}
proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

# CLOCK
# clk enters at the centre of the south edge, under the check lane. The pin is one M5 track wide, the only
# width below 0.12 um in the layer's width table.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list [snap $centre_x 0.048] [expr {[$die yMin] / double($dbu)}]] \
    -pin_size {0.024 0.6} -force_to_die_boundary

# REGISTER FILE, NORTH
# Bank k holds words k and k+8 and lies over lane k; its read and write data pins stay over that lane.
for {set lane 0} {$lane < 8} {incr lane} {
    set names [concat [bits rf_rdata_data [expr {64 * $lane}] 64] [bits rf_rdata_data [expr {64 * ($lane + 8)}] 64] \
                      [bits rf_wreq_data [expr {64 * $lane}] 64] [bits rf_wreq_data [expr {64 * ($lane + 8)}] 64]]
    set_io_pin_constraint -pin_names $names -region [lane_region top $lane]
}
set_io_pin_constraint -pin_names [port_names {rf_rreq_* rf_rdata_valid rf_rdata_ready rf_wreq_valid rf_wreq_ready rf_wreq_addr*}] \
    -region [lane_region top C]

# SCRATCHPAD, SOUTH
for {set lane 0} {$lane < 8} {incr lane} {
    set names [concat [bits sp_rdata_data [expr {64 * $lane}] 64] [bits sp_wreq_data [expr {64 * $lane}] 64]]
    set_io_pin_constraint -pin_names $names -region [lane_region bottom $lane]
}
set_io_pin_constraint -pin_names [port_names {sp_rreq_* sp_rdata_valid sp_rdata_ready sp_wreq_valid sp_wreq_ready sp_wreq_addr*}] \
    -region [lane_region bottom C]

# AXI, WEST
set_io_pin_constraint -pin_names [port_names axi_*] -region left:*

# COMMANDS, REGISTERS, RESET AND SCAN, EAST
set_io_pin_constraint -pin_names [port_names {cmd_* reg_* scan_* rst_n}] -region right:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
