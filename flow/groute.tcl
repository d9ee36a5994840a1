source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corner_report.tcl
set out $::env(OUT_DIR)

# DESIGN
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* SDFH*_ASAP7_75t_SL ICGx*_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# LAYERS
# Signals stay on M2 to M7, since M8 and M9 are the supply. Clock trunks keep to M5 and above, where the
# tree's wires were priced.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M5-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

# STAGING MACRO EDGES
# The staging macro's M4 pins are 24 nm squares 76 nm from its M4 obstruction. A via dropped on a pin
# leaves an M4 patch too close to the obstruction, so M5 is blocked for 0.1 um either side of the pin edge
# and every pin is reached on M4 from the channel.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y
    set edge [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] : [$box xMax]}]
    odb::dbObstruction_create $block [$tech findLayer M5] [expr {$edge - $reach}] [$box yMin] \
        [expr {$edge + $reach}] [$box yMax]
}

# GLOBAL ROUTE, THE TRUNK FIRST
# Routed together with the other nets, a trunk net gives way where the M6 rows along its line are full. On three
# trials of release 2.4's tree stage the global router took the east branch net up to 15 um north, round the
# rows beside the east branch buffer, and the routed net was 245 to 318 um long, where 181 um serve; on the
# longest the taps behind it came about 14 ps later than matched (runs/clock_tree.rst, Release 2.4). The trunk
# nets, which carry the clock_trunk rule, are therefore routed alone first, with every other net set special so
# that the router leaves it out, and the other nets are then routed around them in an incremental update.
set trunk_routed {}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_routed [$net getName]
    } else {
        $net setSpecial
        lappend held $net
    }
}
if {[llength $trunk_routed] != 6} { error "global route: [llength $trunk_routed] nets carry the clock_trunk rule, 6 expected" }
global_route
foreach net $held {
    $net clearSpecial
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/4_groute.congestion.rpt
puts "global route: trunk nets routed first: [join $trunk_routed {, }]"

# REPAIR ON GLOBAL ROUTES
# Slew and load first, then setup in functional mode with scan_en held, and hold with it free so that shift
# paths are covered too. The constraints are read again on the routed estimates, which move the registers'
# mean clock arrival and with it the port delays' reference registers.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
global_route -end_incremental -congestion_report_file $out/4_groute.congestion.rpt

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this finds nothing unless that changes.
if {[check_antennas -report_file $out/4_groute.antenna.rpt]} {
    repair_antennas
    check_placement
}

# FILL
# Filler and decap cells go in before detailed routing, which then keeps its wires clear of them. Each
# threshold flavour is offered, because a gap takes the flavour of its neighbours.
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constraints

# REPORTS
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
file delete $out/4_groute.slack.txt
set_case_analysis 0 [get_ports scan_en]
report_corner_slack $out/4_groute.slack.txt func {setup hold}
set_case_analysis 1 [get_ports scan_en]
report_corner_slack $out/4_groute.slack.txt shift hold
unset_case_analysis [get_ports scan_en]
set summary [open $out/4_groute.slack.txt a]
puts $summary "hold cells $hold_cells"
puts $summary "cells [llength [$block getInsts]]"
close $summary
report_design_area

write_db $out/4_groute.odb
