set db [ord::get_db]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# REGIONS
# The strip is cut into equal regions along its length, each with a main tap and a port tap.
set ::tap_regions 8
set ::region_left $core_left
set ::region_width [expr {($core_right - $core_left) / $::tap_regions}]

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc region_of {x} {
    expr {max(0, min($::tap_regions - 1, int(($x - $::region_left) / $::region_width)))}
}

# EARLY REGISTERS
# Input capture registers are found as the skew check finds them, with scan_en held low. One whose input path
# carries logic (under 150 ps of setup slack with ideal clocks, such as axi_wvalid behind axi_wready) stays at
# the mean: its logic covers hold, and the lead would come off its setup.
set early_setup_floor 150.0
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
set capturing {}
set late_captures 0
foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    if {[get_property $end slack] < $early_setup_floor} {
        incr late_captures
        continue
    }
    dict set capturing [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]

# A register that takes a capture register's output through nothing but an inverter or a buffer (the R beat
# stations and the rf hold registers) goes early with it. Left at the mean, each such path would lose the
# whole lead on a hold margin of 10 to 30 ps at FF.
proc register_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
        } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[register_loads [$output getNet] [expr {$depth - 1}]] }
            }
        }
    }
    return $found
}
set followers 0
foreach name [dict keys $capturing] {
    foreach output [[$block findInst $name] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [register_loads [$output getNet] 1] {
            if {![dict exists $capturing $load]} {
                dict set capturing $load 1
                incr followers
            }
        }
    }
}

# SINKS
set registers {}
set gates {}
foreach iterm [$clock_port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend registers $inst
    }
}
puts "trunk: [llength $registers] ungated registers, [llength $gates] clock gates, [dict size $capturing] early registers ($followers behind a capture register, $late_captures capture registers left at the mean)"

# GATE COPIES
# A gate whose registers spread over several regions is copied once for each region that holds at least
# min_gate_group of them, so that every tap balances a gated branch of its own region. Registers in other
# regions go to the nearest copy.
set min_gate_group 16
set gate_copies 0
set all_gates {}
foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend groups [region_of [centre_x [$iterm getInst]]] $iterm
    }
    set kept [lmap {region members} $groups { if {[llength $members] >= $min_gate_group} { set region } else continue }]
    if {![llength $kept]} {
        set kept [list [lindex [lsort -integer -decreasing -stride 2 -index 1 \
            [concat {*}[lmap {region members} $groups { list $region [llength $members] }]]] 0]]
    }
    set moved {}
    dict for {region members} $groups {
        set nearest [lindex [lsort -integer -index 1 [lmap candidate $kept { list $candidate [expr {abs($candidate - $region)}] }]] 0 0]
        dict lappend moved $nearest {*}$members
    }
    set first 1
    dict for {region members} $moved {
        if {$first} {
            set copy $gate
            set copy_net $gate_net
            set first 0
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$region"]
            set copy_net [odb::dbNet_create $block "[$gate_net getName]_region$region"]
            $copy_net setSigType CLOCK
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm CLK] connect $clock_port_net
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr gate_copies
        }
        if {[dict size $moved] > 1} {
            set xs [lmap iterm $members { lindex [$iterm getAvgXY] 1 }]
            set ys [lmap iterm $members { lindex [$iterm getAvgXY] 2 }]
            $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $copy setPlacementStatus PLACED
        }
        lappend all_gates $copy
    }
}
puts "trunk: $gate_copies clock gate copies"

# PLACES
# The taps sit on the middle line of the macro band, where the clock pin is, and the other trunk cells on two
# lines just north of it (TRUNK). Along these lines only the lane channels and the end blocks have rows, so a
# cell whose ideal place falls on a macro moves to the nearest free column.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set ::trunk_blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::trunk_blocked [lmap edge [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] sign {-1 1 -1 1} {
        expr {$edge / double($dbu) + $sign * ($macro_halo + 1.0)}
    }]
}
proc free_x {x y} {
    foreach box [lsort -real -index 0 $::trunk_blocked] {
        lassign $box low high bottom top
        if {$x > $low && $x < $high && $y > $bottom && $y < $top} {
            set x [expr {$x - $low < $high - $x ? $low : $high}]
        }
    }
    return $x
}

# TAP ASSIGNMENT
# An ungated register goes to the main tap of its region, or, if it is an early register, to the port tap of its
# band (north or south of the trunk line) in that region. A gate goes by where its registers lie, and to a port
# tap if most of them are early.
proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set tap_sinks {}
set tap_places {}
set ::tap_registers {}
foreach inst $registers {
    set kind main
    if {[dict exists $capturing [$inst getName]]} {
        set kind [expr {[centre_y $inst] > $trunk_y ? "north" : "south"}]
    }
    set tap "${kind}[region_of [centre_x $inst]]"
    dict lappend tap_sinks $tap [$inst findITerm CLK]
    dict lappend tap_places $tap [list [centre_x $inst] [centre_y $inst]]
    dict lappend ::tap_registers $tap "[$inst getName]/CLK"
}
foreach gate $all_gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    set captured [llength [lmap inst $loads { if {[dict exists $capturing [$inst getName]]} { set inst } else continue }]]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $loads { centre_x $inst }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $loads { centre_y $inst }]] / [llength $loads]}]
    set kind main
    if {2 * $captured >= [llength $loads]} {
        set kind [expr {$y > $trunk_y ? "north" : "south"}]
    }
    set tap "${kind}[region_of $x]"
    dict lappend tap_sinks $tap [$gate findITerm CLK]
    dict lappend tap_places $tap [list $x $y]
    foreach inst $loads { dict lappend ::tap_registers $tap "[$inst getName]/CLK" }
}

# TRUNK
# The root at the pin drives one long run west to the centre buffer, which drives three branch buffers on the
# trunk line: the east branch at the middle of the east half (regions 4 to 7), the mid-west branch between
# regions 2 and 3 and the west branch between regions 0 and 1. A branch buffer drives the taps of its regions,
# so every tap is four cells from the pin. The centre buffer sits halfway between the root and the west branch,
# so that the runs to the far west taps are of about equal length, since the delay of a run grows with its
# square. With one west branch for regions 0 to 3, as in releases 1.1 to 1.2 and the first 2.0 layout, the wide
# rule made its run east to regions 2 and 3 detour on M7 around the full M6 tracks over the lanes (83 um of M7),
# those taps' inputs came about 30 ps later than on the first 2.0 layout, and mean insertion at SS read 307.3 ps;
# with the mid-west branch it read 295.8 ps, both in the flow's final extraction, which reads as sign-off does.
# Taps sit on the trunk line, a main tap in the middle of its region and a port tap at the middle of its sinks,
# because a stub into a band would load the branch.
set trunk_cell BUFx24_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set middle [expr {($core_left + $core_right) / 2.0}]
set quarter [expr {($core_right - $core_left) / 4.0}]
set trunk_nets {}
set trunk_cells {}

proc place_cell {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round([free_x $x $y] * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
proc trunk_cell {name cell x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place_cell $inst $x $y
    return $net
}

# The trunk nets run on three lines, so that no two of them share a stretch of one line: the root net on the root
# line 4.32 um north of the trunk line (root and centre buffers), the centre net on the spine line 2.16 um north
# (branch buffers), and the three branch nets end to end on the trunk line, with the taps. Each 0.160 um run
# takes about four M6 tracks of its row, and where two trunk nets shared the line over the lanes the router took
# one of them up to 16 um north, around signal wires, with wide M7 steps.
set spine_y [expr {$trunk_y + 2.16}]
set root_y [expr {$trunk_y + 4.32}]
set root_x [expr {$core_right - 8.0}]
set west_x [expr {$::region_left + $::region_width}]
set root_net [trunk_cell clock_trunk_root $trunk_cell $root_x $root_y $clock_port_net]
set centre_net [trunk_cell clock_trunk_centre $trunk_cell [expr {($root_x + $west_x) / 2.0}] $root_y $root_net]
set west_net [trunk_cell clock_trunk_west $trunk_cell $west_x $spine_y $centre_net]
set midwest_net [trunk_cell clock_trunk_midwest $trunk_cell [expr {$::region_left + 3 * $::region_width}] $spine_y $centre_net]
set east_net [trunk_cell clock_trunk_east $trunk_cell [expr {$middle + $quarter}] $spine_y $centre_net]
set branch_of_region [list $west_net $west_net $midwest_net $midwest_net $east_net $east_net $east_net $east_net]
lappend trunk_nets $clock_port_net $root_net $centre_net $west_net $midwest_net $east_net
lappend trunk_cells clock_trunk_root clock_trunk_centre clock_trunk_west clock_trunk_midwest clock_trunk_east

# A port tap is asked for at least tap_spacing along the line from the places asked for the region's other taps.
# Two taps asked for at one place were legalised into neighbouring rows, one above the other, and the trunk net's
# wide M7 drop to their inputs, whose pins lie at different offsets in the two cells, was left with a notch that
# routing again did not clear. The spacing holds between the places asked for, not between those the taps get: a
# tap asked for on a macro moves to the nearest free column afterwards, and can still end one row from another
# tap (on release 2.3, main tap 3 beside south tap 3 in lane 3's channel). Keeping it between the places the taps
# get moved every tap's tree and read 300.6 ps of mean insertion at SS (runs/clock_tree.rst, Release 2.3); the
# route stage instead routes a trunk net that such a pair leaves at the default width again.
set tap_spacing 4.0
set ::tap_names {}
for {set region 0} {$region < $::tap_regions} {incr region} {
    set x [expr {$::region_left + ($region + 0.5) * $::region_width}]
    set branch [lindex $branch_of_region $region]
    set placed {}
    foreach kind {main north south} {
        set tap "${kind}$region"
        if {![dict exists $tap_sinks $tap]} continue
        set tap_x $x
        if {$kind ne "main"} {
            set places [dict get $tap_places $tap]
            set tap_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
            set wanted $tap_x
            foreach other [lsort -real $placed] {
                if {abs($tap_x - $other) < $tap_spacing} {
                    set tap_x [expr {$wanted >= $other ? $other + $tap_spacing : $other - $tap_spacing}]
                }
            }
        }
        lappend placed $tap_x
        set net [trunk_cell clock_tap_$tap $tap_cell $tap_x $trunk_y $branch]
        lappend trunk_cells clock_tap_$tap
        dict set ::tap_names $tap clock_tap_$tap
        foreach iterm [dict get $tap_sinks $tap] {
            $iterm disconnect
            $iterm connect $net
        }
    }
}
foreach {tap iterms} $tap_sinks {
    puts [format "trunk: tap %-6s %5d sinks" $tap [llength $iterms]]
}

# ROUTING LAYERS AND THE RULE FOR MATCHING
# Trunk nets are routed on M6 and M7, above the grid's M5 straps. While the taps are matched they carry a rule
# of twice the default width and spacing, which the router would lay at the default width on these layers, as
# the whole trunk was laid up to the first release 2.0 layout; the tree stage gives them the drawn rule of
# 0.160 um once the taps are matched. Two trials with a single west branch and the gates in SLVT during the
# build read 310.9 ps of mean insertion at SS matched with no rule on the trunk (so priced at the default width,
# as sign-off prices it) and 313.7 ps matched with this rule; a trial of the present trunk matched with no rule
# stopped in the ECO stage on one routing violation and was not finished.
create_ndr -name clock_trunk_matching -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk_matching -net [$net getName]
}
trunk_layers [get_nets [lmap net $trunk_nets { $net getName }]]

detailed_placement

# CENTRE BUFFER FACING THE ROOT
# The root net reaches the centre buffer along the root line from the east, so the centre buffer is mirrored in x
# to put its input on that side. With its input on the west side the 0.160 um run stopped short of the output's
# via stack and went on at the default width for 2.3 um, past the 1.5 um that the trunk check allows. It is then
# held in place, since legalisation sets a cell to its row's orientation.
set centre_cell [$block findInst clock_trunk_centre]
set centre_box [$centre_cell getBBox]
lassign [list [$centre_box xMin] [$centre_box yMin]] centre_x0 centre_y0
$centre_cell setOrient [expr {[$centre_cell getOrient] eq "MX" ? "R180" : "MY"}]
set centre_box [$centre_cell getBBox]
lassign [$centre_cell getLocation] centre_lx centre_ly
$centre_cell setLocation [expr {$centre_lx + $centre_x0 - [$centre_box xMin]}] [expr {$centre_ly + $centre_y0 - [$centre_box yMin]}]
$centre_cell setPlacementStatus FIRM
