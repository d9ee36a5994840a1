source $::env(FLOW_DIR)/settings.tcl

# Global-route usage against capacity across the west end, in a gcell column over the first staging macro, on
# every horizontal signal layer. The router counts an obstruction as usage, so the gcells that the macro
# obstructs on a layer are left out of both.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "west cut: the database holds no global route" }

set first ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {$first eq "" || [[$inst getBBox] xMin] < [[$first getBBox] xMin]} { set first $inst }
}
set column [expr {[$grid getXIdx [[$first getBBox] xMin]] + 1}]
set cut_x [lindex [$grid getGridX] $column]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
set rows [llength [$grid getGridY]]
set obstructed {}
foreach box [[$first getMaster] getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
}
set macro_box [$first getBBox]
set lowest [[$tech findLayer $min_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $max_signal_layer] getRoutingLevel]
set ceiling 0.75

set report [open $::env(REPORT) w]
puts $report [format "west cut at x = %.2f um, over [$first getName] (gcell column %d)" [expr {$cut_x / double($dbu)}] $column]
puts $report [format "%-6s %8s %8s %7s" layer usage capacity share]
set total_usage 0
set total_capacity 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
    set usage 0
    set capacity 0
    for {set row 0} {$row < $rows} {incr row} {
        if {[dict exists $obstructed [$layer getName]] && [lindex $grid_y $row] >= [$macro_box yMin]
                && [lindex $grid_y [expr {$row + 1}]] <= [$macro_box yMax]} continue
        incr usage [expr {int([$grid getUsage $layer $column $row])}]
        incr capacity [expr {int([$grid getCapacity $layer $column $row])}]
    }
    puts $report [format "%-6s %8d %8d %6.1f%%" [$layer getName] $usage $capacity [expr {100.0 * $usage / max($capacity, 1)}]]
    incr total_usage $usage
    incr total_capacity $capacity
}
set share [expr {double($total_usage) / max($total_capacity, 1)}]
puts $report [format "%-6s %8d %8d %6.1f%%" all $total_usage $total_capacity [expr {100.0 * $share}]]
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$share >= $ceiling} {
    error [format "west cut: %.1f%% of capacity in use, the ceiling is %.0f%%" [expr {100 * $share}] [expr {100 * $ceiling}]]
}
puts "west cut: PASS"
