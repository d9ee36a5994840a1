source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set out $::env(OUT_DIR)

# DESIGN
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}

# WEST CHANNEL
# Every bus between the west block and the lanes crosses the west edge of the staging band, where the band leaves
# only the north and south strips. A soft blockage keeps cells out of a channel along that edge, so that local
# wiring does not take the tracks that the buses cross on. Without it the crossing used 78.4% of its tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set edge [[$inst getBBox] xMin]
    if {$band_west eq "" || $edge < $band_west} { set band_west $edge }
}
set channel_half [expr {round($west_channel / 2.0 * $dbu)}]
set channel [odb::dbBlockage_create $block [expr {$band_west - $channel_half}] [$core yMin] \
    [expr {$band_west + $channel_half}] [$core yMax]]
$channel setSoft

# FIRST PLACEMENT
# A placement by wire length alone, only to give the scan flops their places for stitching.
global_placement -density $placement_density

# WEST END
# The west end's buses cross from the west block to the lanes on the strips north and south of lanes 0 and 1's
# macros, the stretch that the west-cut check reads, from the staging band's west channel to the east edge of
# lane 1. Registers that wire length gives no place of their own were left on that stretch by the first placement,
# and their local wiring took the strips' lower layers (runs/routing.rst, Release 2.3):
# - W FIFO slices. A slice sits between its lane's save read stage and the W output buffer, registered at both
#   ends. A slice that reaches into the stretch is moved out of it to the nearer side: into the west block, or into
#   the stretch of one lane pitch east of lane 1. It keeps its spread, narrowed to the target's width.
# - The AXI manager's registers and clock gates, which the floorplan puts in the west block beside its ports. They
#   are moved there, their order along x kept and their spread narrowed to the block, all but the R beat
#   registers: those capture axi_rdata, and beside the ports their inputs needed about 1,000 more hold cells.
# The moved cells and every slice are legalized and held through the timing-driven placement, so that their logic
# follows them and none drifts back; the chains are stitched after the move.
proc plain_name {inst} { string map {\\ ""} [$inst getName] }
set stretch_west [expr {$band_west - $channel_half}]
set stretch_east [expr {[$core xMin] + round(($west_block + 2 * $lane_pitch) * $dbu)}]
set west_target [list [expr {[$core xMin] + round($macro_halo * $dbu)}] $stretch_west]
set east_target [list $stretch_east [expr {$stretch_east + round($lane_pitch * $dbu)}]]
set held {}
foreach pattern [concat [lmap lane {0 1 2 3 4 5 6 7} { string cat "g_lane\\\[$lane\\\].u_lane.u_w_fifo.*" }] u_check.u_w_fifo.*] {
    set cells [lmap inst [$block getInsts] { expr {[string match $pattern [plain_name $inst]] ? $inst : [continue]} }]
    if {![llength $cells]} { error "W FIFO slices: no cell matches $pattern" }
    lappend held {*}$cells
    set xs [lmap inst $cells { lindex [$inst getLocation] 0 }]
    set low [tcl::mathfunc::min {*}$xs]
    set high [expr {[tcl::mathfunc::max {*}$xs] + 1080}]
    set mean [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
    if {$high <= $stretch_west || $low >= $stretch_east} {
        puts [format "W FIFO slice %s: %d cells stay at x = %.1f-%.1f um" $pattern [llength $cells] \
            [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
        continue
    }
    lassign [expr {$mean - $stretch_west < $stretch_east - $mean ? $west_target : $east_target}] target_low target_high
    set target_high [expr {$target_high - 1080}]
    set scale [expr {min(1.0, double($target_high - $target_low) / max(1, $high - 1080 - $low))}]
    set centre [expr {($target_low + $target_high) / 2.0}]
    foreach inst $cells x $xs {
        lassign [$inst getLocation] - y
        set x [expr {round($centre + ($x - $mean) * $scale)}]
        $inst setLocation [expr {max($target_low, min($target_high, $x))}] $y
    }
    puts [format "W FIFO slice %s: %d cells from x = %.1f-%.1f um to %.1f-%.1f um" $pattern [llength $cells] \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$target_low / double($dbu)}] \
        [expr {($target_high + 1080) / double($dbu)}]]
}
set cells [lmap inst [$block getInsts] { expr {[string match u_axi.* [plain_name $inst]] && ![string match u_axi.rd_beat_data* [plain_name $inst]] ? $inst : [continue]} }]
lappend held {*}$cells
set xs [lmap inst $cells { lindex [$inst getLocation] 0 }]
set low [tcl::mathfunc::min {*}$xs]
set high [tcl::mathfunc::max {*}$xs]
lassign $west_target target_low target_high
set target_high [expr {$target_high - 1080}]
foreach inst $cells x $xs {
    lassign [$inst getLocation] - y
    $inst setLocation [expr {round($target_low + ($x - $low) * double($target_high - $target_low) / ($high - $low))}] $y
}
puts "AXI manager: [llength $cells] cells moved into the west block"
detailed_placement
foreach inst $held { $inst setPlacementStatus FIRM }

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
check_constraints

# PORT BUFFERS AND SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so a fan-out limit has repair build it into a tree.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set_max_fanout $scan_max_fanout [current_design]
repair_design

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $placement_density -skip_initial_place
foreach inst $held { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
repair_design

detailed_placement

# SETUP REPAIR
# Setup is repaired against ideal clocks so that the tree starts from a netlist near the period. It runs on the
# legal placement, because a repair on the global placement came back to the timing from before it once legalized.
repair_timing -setup

# PORT BUFFERS RESTORED
# Repair can turn the buffer of an input port into an inverter pair; such a port gets a buffer of its own again.
set clock_ports [lmap source [get_property [all_clocks] sources] { get_full_name $source }]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location -buffer_name port_buffer
    puts "port [$bterm getName] buffered again"
}
detailed_placement
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constraints

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/2_place.slack.txt
report_tns -digits 1 >> $out/2_place.slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/2_place.paths.txt
report_design_area >> $out/2_place.slack.txt

# Worst endpoints with their start points and the number of cells on the path.
set worst [open $out/2_place.worst.txt w]
puts $worst "slack_ps cells startpoint endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr cells }
    }
    puts $worst [format "%.1f %d %s %s" [get_property $path slack] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog $out/2_place.v
