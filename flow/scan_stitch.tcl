set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# STRIPS
# The flops are cut into one horizontal strip per chain, in order of height, and each strip's
# chain runs west along its upper half and back east along its lower half, so that it starts
# and ends at the east edge next to its scan_in and scan_out pins.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops for $scan_chains chains" }

set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ports [list $chain [[[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] yMin]]
}
set ports [lsort -integer -index 1 $ports]

# STITCHING
set first 0
set lengths {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
    set chain [lindex $ports $strip 0]
    set last [expr {($strip + 1) * $count / $scan_chains}]
    set members [lrange $flops $first [expr {$last - 1}]]
    set first $last
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $members $half end]]
    set order [lmap flop [concat $upper $lower] { lindex $flop 2 }]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }

    # scan_out is tied low through a port buffer until now; that buffer now takes the chain's last flop.
    set port [port_net $block "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port
    }
    lappend lengths [llength $order]
}
global_connect
puts "scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
