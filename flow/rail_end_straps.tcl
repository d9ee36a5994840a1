# RAIL-END STRAPS
# In the lane channels the core's M5 straps stand every 5.4 um, and where a row ends at a macro's halo more than
# rail_end_reach beyond the last strap, the cells on that stub are fed through the M1 and M2 rails alone. With
# three ECC XOR cells on such a stub, the project's drop check read 3.31% on VSS at the default activity
# (23.2 mV, against 10.4 mV at the strap 1.4 um away). Each such stub gets a strap pair of its own over its rows:
# the nearest core pair, with its M2-to-M5 via stacks and its M5-to-M6 vias, copied toward the stub's end by a
# whole number of rail_end_step, so that every shape keeps its place on the routing grids of M1 to M5. The pair
# keeps rail_end_gap from the core pair and rail_end_margin from the rows' end. The route stage lays the pairs
# on the routed database and routes again round them, so nothing moves and the global routes stay those of the
# grid without them. Other ways were tried on release 2.0 and not kept (runs/signoff.rst): M5 straps every 2.7 um
# from the floorplan changed the placement, the same grid laid after placement left 51 ports undrawn, logic kept
# off the stubs moved the tree's routes, and the pairs laid before global routing moved the trunk's.
set rail_end_reach 1.0
set rail_end_step 0.144
set rail_end_gap 0.5
set rail_end_margin 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {round($rail_end_step * $dbu)}]
set gap [expr {round($rail_end_gap * $dbu)}]
set margin [expr {round($rail_end_margin * $dbu)}]
set reach [expr {round($rail_end_reach * $dbu)}]

# Core straps are 0.216 um wide; the macro grids' straps are 0.12 um. A core strap may stop at a macro.
set strap_boxes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] < 0.2 * $dbu} continue
            lappend strap_boxes [list [$box xMin] [$box xMax] $net_name [$box yMin] [$box yMax]]
        }
    }
}
set strap_boxes [lsort -integer -index 0 $strap_boxes]
if {[llength $strap_boxes] < 2} { error "rail-end straps: no core M5 straps found" }

# The pairs that cross a row: two straps of opposite nets closer than a strap's width apart, both spanning the
# row's height.
proc row_pairs {y0 y1} {
    set crossing [lmap strap $::strap_boxes { if {[lindex $strap 3] <= $y0 && [lindex $strap 4] >= $y1} { set strap } else continue }]
    set pairs {}
    for {set i 0} {$i + 1 < [llength $crossing]} {incr i} {
        lassign [lindex $crossing $i] a0 a1 an
        lassign [lindex $crossing [expr {$i + 1}]] b0 b1 bn
        if {$an ne $bn && $b0 - $a1 < $a1 - $a0} {
            lappend pairs [list $a0 $b1]
            incr i
        }
    }
    return $pairs
}

# Stubs: rows that end at a macro's halo more than rail_end_reach beyond the nearest pair in the row. Rows that
# end at the same place beside the same pair make one stub, as high as they reach together.
set stubs [dict create]
foreach row [$block getRows] {
    set rbox [$row getBBox]
    set rx0 [$rbox xMin]
    set rx1 [$rbox xMax]
    set inside [lmap pair [row_pairs [$rbox yMin] [$rbox yMax]] { if {[lindex $pair 0] >= $rx0 && [lindex $pair 1] <= $rx1} { set pair } else continue }]
    if {![llength $inside]} continue
    set ends {}
    if {$rx1 < [$core xMax] - $dbu && $rx1 - [lindex $inside end 1] > $reach} { lappend ends [list [lindex $inside end] east $rx1] }
    if {$rx0 > [$core xMin] + $dbu && [lindex $inside 0 0] - $rx0 > $reach} { lappend ends [list [lindex $inside 0] west $rx0] }
    foreach end $ends {
        if {[dict exists $stubs $end]} {
            lassign [dict get $stubs $end] y0 y1
            dict set stubs $end [list [expr {min($y0, [$rbox yMin])}] [expr {max($y1, [$rbox yMax])}]]
        } else {
            dict set stubs $end [list [$rbox yMin] [$rbox yMax]]
        }
    }
}

# The shapes of a pair between two heights: its M5 straps cut to those heights, and every via and fill patch
# within the pair's width centred between the heights. The M3 patch goes with the via stack on a rail at either
# height, or the stack's M3 is not a rectangle.
proc pair_shapes {block p0 p1 y0 y1} {
    set shapes {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] < $p0 || [$box xMax] > $p1} continue
                if {[$box isVia]} {
                    lassign [$box getViaXY] vx vy
                    if {$vy < $y0 || $vy > $y1} continue
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lappend shapes [list via $net_name $via $vx $vy [$box getWireShapeType]]
                } else {
                    set layer [$box getTechLayer]
                    if {[$layer getName] eq "M5"} {
                        set a [expr {max([$box yMin], $y0)}]
                        set b [expr {min([$box yMax], $y1)}]
                        if {$b <= $a} continue
                        lappend shapes [list wire $net_name $layer [$box xMin] $a [$box xMax] $b [$box getWireShapeType]]
                    } elseif {[$box yMin] + [$box yMax] >= 2 * $y0 && [$box yMin] + [$box yMax] <= 2 * $y1} {
                        lappend shapes [list wire $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
                    }
                }
            }
        }
    }
    return $shapes
}

foreach {k v} $stubs { puts "rail-end stub: $k rows $v" }
set laid 0
set skipped 0
set unfed 0
set via_count 0
dict for {stub heights} $stubs {
    lassign $stub pair side edge
    lassign $heights y0 y1
    lassign $pair p0 p1
    # The copy's far edge keeps rail_end_margin from the rows' end, its near edge rail_end_gap from the core pair.
    if {$side eq "east"} {
        set shift [expr {(($edge - $margin - $p1) / $step) * $step}]
        if {$shift < $p1 - $p0 + $gap} { incr skipped; continue }
    } else {
        set shift [expr {-((($p0 - $edge - $margin) / $step) * $step)}]
        if {-$shift < $p1 - $p0 + $gap} { incr skipped; continue }
    }
    # A copy that no M6 strap crosses would feed nothing.
    set shapes [pair_shapes $block $p0 $p1 $y0 $y1]
    set up 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via" && [[[lindex $shape 2] getTopLayer] getName] eq "M6"} { incr up }
    }
    if {!$up} { incr unfed; continue }
    set swires [dict create]
    foreach shape $shapes {
        set net_name [lindex $shape 1]
        if {![dict exists $swires $net_name]} {
            dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        }
        set swire [dict get $swires $net_name]
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind net_name via vx vy type
            odb::dbSBox_create $swire $via [expr {$vx + $shift}] $vy $type
            incr via_count
        } else {
            lassign $shape kind net_name layer x0 sy0 x1 sy1 type
            odb::dbSBox_create $swire $layer [expr {$x0 + $shift}] $sy0 [expr {$x1 + $shift}] $sy1 $type
        }
    }
    incr laid
}
puts "rail-end straps: [dict size $stubs] stubs, $laid strap pairs laid with $via_count vias, $skipped stubs too short for a pair, $unfed under no M6 strap"
