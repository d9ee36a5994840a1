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
