set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}
proc flop_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}
proc port_buffer_output {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return [[output_iterm [$iterm getInst]] getNet] }
    }
    error "$name has no port buffer"
}

# LEAVES
# Every scan flop by the cell that drives its clock pin: a leaf buffer of the tree, or a clock gate.
set flops {}
set leaf_members {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    set leaf_name [expr {$leaf eq "NULL" ? "" : [[$leaf getInst] getName]}]
    lassign [centre $inst] x y
    dict lappend leaf_members $leaf_name [list $x $y $inst]
}
set leaf_y {}
dict for {leaf members} $leaf_members {
    dict set leaf_y $leaf [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])}]
}

# STRIPS
# Leaves in order of height, and the flops of a leaf together, are cut into one strip per chain of equal length.
set ordered {}
foreach leaf [lsort -command {apply {{a b} {
        upvar leaf_y leaf_y
        set order [expr {[dict get $leaf_y $a] < [dict get $leaf_y $b] ? -1 : [dict get $leaf_y $a] > [dict get $leaf_y $b] ? 1 : [string compare $a $b]}]
        return $order }}} [dict keys $leaf_members]] {
    foreach member [lsort -integer -index 1 [dict get $leaf_members $leaf]] {
        lappend ordered [list $leaf {*}$member]
    }
}
set count [llength $ordered]
if {$count < $scan_chains} { error "only $count scan flops for $scan_chains chains" }

set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ports [list $chain [[[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] yMin]]
}
set ports [lsort -integer -index 1 $ports]

# Chain heads and tails as the first stitch left them
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set heads $chain [port_buffer_output $block "scan_in\[$chain\]"]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    dict set tails $chain [[$out_net getFirstOutput] getInst]
}

# OLD LINKS
# Every scan input is taken off its net. Buffers that repair put only on scan links then drive nothing.
foreach member $ordered {
    [[lindex $member 3] findITerm SI] disconnect
}

# STITCHING
# In each strip the chain runs west along the upper leaves and back east along the lower ones, leaf by leaf,
# so that it starts and ends at the east edge and each link but one a leaf stays on one leaf.
set first 0
set lengths {}
set leaf_links 0
for {set strip 0} {$strip < $scan_chains} {incr strip} {
    set chain [lindex $ports $strip 0]
    set last [expr {($strip + 1) * $count / $scan_chains}]
    set members [lrange $ordered $first [expr {$last - 1}]]
    set first $last

    set groups {}
    foreach member $members {
        dict lappend groups [lindex $member 0] [lrange $member 1 end]
    }
    set group_list {}
    dict for {leaf group} $groups {
        set group_x [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 0 }]] / double([llength $group])}]
        set group_y [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / double([llength $group])}]
        lappend group_list [list $group_x $group_y $group]
    }
    set group_list [lsort -real -index 1 $group_list]
    set half [expr {[llength $members] / 2}]
    set lower {}
    set upper {}
    set taken 0
    foreach group $group_list {
        if {$taken < $half} { lappend lower $group } else { lappend upper $group }
        incr taken [llength [lindex $group 2]]
    }
    set order {}
    foreach group [lsort -real -decreasing -index 0 $upper] {
        lappend order {*}[lmap flop [lsort -integer -decreasing -index 0 [lindex $group 2]] { lindex $flop 2 }]
    }
    foreach group [lsort -real -index 0 $lower] {
        lappend order {*}[lmap flop [lsort -integer -index 0 [lindex $group 2]] { lindex $flop 2 }]
    }
    incr leaf_links [expr {[llength $upper] + [llength $lower] - 1}]

    set net [dict get $heads $chain]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [flop_output_net $block $inst]
    }

    # The scan_out port buffer takes the new last flop.
    set input [[dict get $tails $chain] findITerm A]
    if {$input eq "NULL"} { error "scan_out\[$chain\] has no port buffer" }
    $input disconnect
    $input connect $net
    lappend lengths [llength $order]
}

# DEAD BUFFERS
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} continue
        set output [output_iterm $inst]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
    }
}
puts "scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops stitched again on [dict size $leaf_members] leaves, $leaf_links links between leaves, $removed buffers left driving nothing removed"
