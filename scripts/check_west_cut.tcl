source $::env(FLOW_DIR)/settings.tcl

# Global-route usage against capacity across the west end (review finding R10): for every horizontal signal
# layer, every gcell column from the west edge of the die through the east edge of lane 1, summed over the
# strip's height. The router counts an obstruction as usage, so a gcell that a macro obstructs on a layer is left
# out of both, and so is one that borders such a gcell along the layer, because the router keeps a gcell's usage
# on the edge to its neighbour and a blocked edge reads full. Each layer's worst column is held to the ceiling.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "west cut: the database holds no global route" }
set ceiling 0.75

# The east edge of lane 1, from the floorplan settings: the core's west edge, the west block and two lanes.
set core [$block getCoreArea]
set lane1_east [expr {[$core xMin] + round(($west_block + 2 * $lane_pitch) * $dbu)}]
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
set rows [llength [$grid getGridY]]
set last_column [$grid getXIdx [expr {$lane1_east - 1}]]

# Macro boxes by the layers their masters obstruct.
set obstructions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach obs [[$inst getMaster] getObstructions] {
        dict lappend obstructions [[$obs getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc obstructed {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

set lowest [[$tech findLayer $min_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $max_signal_layer] getRoutingLevel]
set report [open $::env(REPORT) w]
puts $report [format "west cut: gcell columns 0 to %d, from x = 0 through the east edge of lane 1 at x = %.2f um" \
    $last_column [expr {$lane1_east / double($dbu)}]]
puts $report "each layer's worst column, gcells that a macro obstructs on the layer left out"
puts $report [format "%-6s %7s %18s %8s %8s %7s %9s" layer column "x range (um)" usage capacity share "left out"]
set misses {}
set worst_all 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
    set name [$layer getName]
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set worst {-1 0 0 0 0}
    for {set column 0} {$column <= $last_column} {incr column} {
        set x0 [lindex $grid_x $column]
        set x1 [lindex $grid_x [expr {$column + 1}]]
        set usage 0
        set capacity 0
        set skipped 0
        for {set row 0} {$row < $rows} {incr row} {
            set west [lindex $grid_x [expr {max($column - 1, 0)}]]
            set east [lindex $grid_x [expr {min($column + 2, [llength $grid_x] - 1)}]]
            if {[obstructed $boxes $west [lindex $grid_y $row] $east [lindex $grid_y [expr {$row + 1}]]]} {
                incr skipped
                continue
            }
            incr usage [expr {int([$grid getUsage $layer $column $row])}]
            incr capacity [expr {int([$grid getCapacity $layer $column $row])}]
        }
        if {$capacity == 0} {
            error "west cut: column $column has no capacity on $name"
        }
        set share [expr {double($usage) / $capacity}]
        if {$share > [lindex $worst 1]} { set worst [list $column $share $usage $capacity $skipped] }
    }
    lassign $worst column share usage capacity skipped
    if {$column < 0} { error "west cut: no column read on $name" }
    puts $report [format "%-6s %7d %8.2f-%-9.2f %8d %8d %6.1f%% %9d" $name $column \
        [expr {[lindex $grid_x $column] / double($dbu)}] [expr {[lindex $grid_x [expr {$column + 1}]] / double($dbu)}] \
        $usage $capacity [expr {100.0 * $share}] $skipped]
    if {$share > $ceiling} { lappend misses [format "%s %.1f%% at column %d" $name [expr {100 * $share}] $column] }
}
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {[llength $misses]} {
    error [format "west cut: FAIL, over the ceiling of %.0f%%: %s" [expr {100 * $ceiling}] [join $misses {, }]]
}
puts "west cut: PASS"
