source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corner_report.tcl
set out $::env(OUT_DIR)

# DESIGN
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* SDFH*_ASAP7_75t_SL ICGx*_ASAP7_75t_SL ICGx*DC_ASAP7*}
# The platform's *xp* pattern also bars the HB delay cells, which hold repair may use. The DC clock gates
# need about 80 ps of enable setup against 45 for the others, so the tree builder may not size up to them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 and above, at about 19.
set_wire_rc -clock -layer M5

# MACROS OFF THE TREE
# The tree builder would put the macros on a tree of their own, far from the registers that talk to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "tree: [llength $macro_clock_pins] macro clock pins held off"

# TRUNK AND TAPS
# The router's own options and commands (PNR_HOOKS) are read first: the trunk takes its layers from there.
source $::env(PNR_HOOKS)
source $::env(FLOW_DIR)/clock_trunk.tcl

# TREES BELOW THE TAPS
# For the tree builder alone, each tap output is the source of a clock of its own, so that the builder traces
# the gated branches below the tap and balances them against the ungated ones, as it does for a whole clock.
# These clocks are deleted before anything is timed, and the constraints are read again.
set period [get_property [get_clocks clk] period]
delete_clock [all_clocks]
# The leaves aim at the slew that the router's own options set (PNR_HOOKS), so that no main tap's tree comes out
# a level deeper than the others: the matching brings every main tap to the latest one (runs/clock_tree.rst).
dict for {tap name} $::tap_names {
    create_clock -name $name -period $period [get_pins $name/Y]
}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} {*}$tree_builder_options
delete_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK GATES IN SLVT
# Synthesis gives the clock gates the flops' LVT, and every gated register takes the gate's delay into its
# insertion. The gates go to SLVT of the same size once the trees below the taps are built, and before the taps
# are matched: on the sign-off parasitics of the first release 2.0 layout the swap alone took the registers'
# mean late arrival at SS from 322.2 to 318.7 ps. While the tree is built the SLVT gates are barred, so that
# the builder sizes the gates in LVT as it did up to the first 2.0 layout. With them free it sized them in SLVT
# itself; two such trials with a single west branch read 313.7 ps (swapped before the build, the trees of main
# taps 0 and 2 a level deeper) and 305.9 ps (swapped after) of mean insertion at SS, against 307.3 ps in this
# order, so the order is not what sets the insertion. About 200 gates, against the 25% SLVT limit.
set gate_swaps 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$master eq "NULL"} { error "no SLVT clock gate ${base}_ASAP7_75t_SL" }
        $inst swapMaster $master
        incr gate_swaps
    }
}
puts "tree: $gate_swaps clock gates taken to SLVT"
set_dont_use [get_lib_cells */ICGx*_ASAP7_75t_L]
unset_dont_use [get_lib_cells {*/ICGx1_ASAP7_75t_SL */ICGx2_ASAP7_75t_SL */ICGx3_ASAP7_75t_SL */ICGx4_ASAP7_75t_SL */ICGx5_ASAP7_75t_SL}]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc mean_arrival {pins corner} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner }]] / [llength $pins]}
}

# MACRO CLOCK OFFSET
# Each macro gets a clock buffer beside its clock pins, fed from the tree net that brings the pins about 40 ps
# before the registers feeding the macro, so that its inputs meet the macro's 50 ps hold with fewer delay cells.
# The buffers are placed before the taps are matched, so that the matching counts their load. Only nets above
# every clock gate, from the tap's output down, qualify: a gate's enable would stop the macro, and a stub on a
# trunk net would load every tap of its branch. The two clock pins of a staging macro take 25 fF each, so the
# buffer is a BUFx12f, which passes the edge in about 40 ps at SS.

set macro_lead 40.0
set lead_window 12.0
set macros {}
foreach iterm $macro_clock_pins {
    dict lappend macros [$iterm getInst] $iterm
}
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set plans {}
dict for {macro iterms} $macros {
    set macro_name [$macro getName]
    set feeders {}
    foreach pin [get_fanin -to [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"] -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} { lappend feeders $pin }
    }
    if {![llength $feeders]} { error "no register feeds $macro_name" }

    # Buffer on the channel side of the pins
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set macro_box [$macro getBBox]
    set side [expr {$pin_x <= [$macro_box xMin] ? -1 : 1}]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_[dict size $plans]]
    $buffer setLocation [expr {$pin_x + $side * round(($macro_halo + 1.0) * $dbu)}] [expr {$pin_y - round(1.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block macro_clock_net_[dict size $plans]]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    foreach iterm $iterms { $iterm connect $macro_net }

    # Tree nets above the feeder nearest the pins, leaf first
    set nearest ""
    set best_distance Inf
    foreach pin $feeders {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
    }
    set candidates {}
    set net [[$nearest findITerm CLK] getNet]
    while {$net ne $clock_port_net} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set candidates {}
            set net [[$driver findITerm CLK] getNet]
        } else {
            lappend candidates $net
            if {[string match clock_tap_* [$driver getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    if {![llength $candidates]} { error "$macro_name has no ungated tree net above its feeders" }
    [$buffer findITerm A] connect [lindex $candidates 0]
    dict set plans $macro_name [dict create buffer $buffer feeders $feeders candidates $candidates level 0 \
        pin [get_pins [[lindex $iterms 0] getName]]]
}

# Each round moves every macro whose lead is outside the window one tree level up or down, and a macro
# that would step back to a level already tried takes the best level seen.
global_connect
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {macro_name plan} $plans {
        if {[dict exists $plan settled]} continue
        set lead [expr {[mean_arrival [dict get $plan feeders] ss] - [clock_arrival [dict get $plan pin] ss]}]
        set level [dict get $plan level]
        dict set plan leads $level $lead
        if {$lead < $macro_lead - $lead_window && $level < [llength [dict get $plan candidates]] - 1} {
            set next [expr {$level + 1}]
        } elseif {$lead > $macro_lead + $lead_window && $level > 0} {
            set next [expr {$level - 1}]
        } else {
            dict set plan settled 1
            dict set plans $macro_name $plan
            continue
        }
        if {[dict exists $plan leads $next]} {
            set ranked [lsort -real -index 1 [lmap {tried tried_lead} [dict get $plan leads] {
                list $tried [expr {abs($tried_lead - $macro_lead)}] }]]
            set next [lindex $ranked 0 0]
            dict set plan settled 1
        }
        set input [[dict get $plan buffer] findITerm A]
        $input disconnect
        $input connect [lindex [dict get $plan candidates] $next]
        dict set plan level $next
        dict set plans $macro_name $plan
        incr moved
    }
    puts "macro clock round $round: $moved moved"
    if {!$moved} break
}

# TAP MATCHING
# Every main tap is brought to the mean arrival of the latest one at SS, and every port tap to the planned lead
# before that, by a chain of buffers and delay cells between the trunk and the tap, largest first. A port tap that
# comes later than its goal keeps a smaller lead. Each tap is judged by a sample of its registers.
set port_lead 35.0
set match_tolerance 3.0
set tap_sizes {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trim_cells {HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set samples {}
dict for {tap names} $::tap_registers {
    set picked {}
    for {set i 0} {$i < [llength $names]} {incr i [expr {max(1, [llength $names] / 64)}]} {
        lappend picked [lindex $names $i]
    }
    dict set samples $tap [get_pins $picked]
}
set latest -Inf
dict for {tap name} $::tap_names {
    set built [mean_arrival [dict get $samples $tap] ss]
    puts [format "tap %-7s as built %6.1f ps at SS" $tap $built]
    if {[string match main* $tap]} { set latest [expr {max($latest, $built)}] }
}

set trims 0
dict for {tap name} $::tap_names {
    set goal [expr {$latest - ([string match main* $tap] ? 0.0 : $port_lead)}]
    set pins [dict get $samples $tap]
    set tap_cell [$block findInst $name]
    set tap_input [$tap_cell findITerm A]
    foreach cell $trim_cells {
        while {[mean_arrival $pins ss] < $goal - $match_tolerance} {
            set trunk_net [$tap_input getNet]
            set trim [odb::dbInst_create $block [$db findMaster $cell] clock_trim_$trims]
            set trim_net [odb::dbNet_create $block clock_trim_${trims}_net]
            $trim_net setSigType CLOCK
            [$trim findITerm A] connect $trunk_net
            [$trim findITerm Y] connect $trim_net
            $tap_input disconnect
            $tap_input connect $trim_net
            $trim setLocation {*}[$tap_cell getLocation]
            $trim setPlacementStatus PLACED
            estimate_parasitics -placement
            if {[mean_arrival $pins ss] > $goal + $match_tolerance} {
                $tap_input disconnect
                $tap_input connect $trunk_net
                odb::dbInst_destroy $trim
                odb::dbNet_destroy $trim_net
                estimate_parasitics -placement
                break
            }
            lappend trunk_cells clock_trim_$trims
            incr trims
        }
    }

    # The tap's own size takes up what is left.
    set best [list [expr {abs([mean_arrival $pins ss] - $goal)}] [[$tap_cell getMaster] getName]]
    foreach cell $tap_sizes {
        $tap_cell swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set miss [expr {abs([mean_arrival $pins ss] - $goal)}]
        if {$miss < [lindex $best 0]} { set best [list $miss $cell] }
    }
    $tap_cell swapMaster [$db findMaster [lindex $best 1]]
}
estimate_parasitics -placement
puts "tap matching: $trims buffers and delay cells, main taps at [format %.1f $latest] ps at SS"

set tap_report [open $out/3_cts.taps.txt w]
puts $tap_report [format "%-7s %9s %-20s %6s %8s %8s" tap registers cell trims ss_ps ff_ps]
dict for {tap name} $::tap_names {
    set depth 0
    set net [[[$block findInst $name] findITerm A] getNet]
    while {[string match clock_trim_* [[[$net getFirstOutput] getInst] getName]]} {
        incr depth
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set pins [dict get $samples $tap]
    puts $tap_report [format "%-7s %9d %-20s %6d %8.1f %8.1f" $tap [llength [dict get $::tap_registers $tap]] \
        [[[$block findInst $name] getMaster] getName] $depth \
        [mean_arrival $pins ss] [mean_arrival $pins ff]]
}
close $tap_report

estimate_parasitics -placement
set offset_report [open $out/3_cts.macros.txt w]
puts $offset_report "macro level ss_lead_ps ff_lead_ps"
dict for {macro_name plan} $plans {
    set leads {}
    foreach corner {ss ff} {
        lappend leads [expr {[mean_arrival [dict get $plan feeders] $corner] - [clock_arrival [dict get $plan pin] $corner]}]
    }
    puts $offset_report [format "%s %d %.1f %.1f" $macro_name [dict get $plan level] {*}$leads]
}
close $offset_report

# TRUNK RULE
# Trunk nets are routed on M6 and M7 at 0.160 um, five times the default width. The technology's width table
# allows nothing between 0.032 and 0.160 um on these layers, and the router lays a wire of a width in between at
# 0.032 um and writes it as TAPER, which is what a rule of twice the width gave. The spacing is the one that the
# spacing table asks of a wire this wide. Pin access below M6 keeps the default width. Until now the trunk
# nets carried the matching rule of the trunk stage, so that the taps were matched on the estimates they were
# matched on up to release 2.0; the drawn rule replaces it before global routing.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Repair and legalisation leave the trunk as it was matched.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]

# PORT BUDGETS ON THE TREE
# The port delays count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INPUT PORT DELAY
# An input's hold counts from a minimum delay of 0 at the registers' mean arrival, against a port register
# that is itself near the mean. The 10% between early and late derates on 180 to 300 ps of insertion then
# leaves the port 10 to 25 ps short. The port buffer of each such input becomes the smallest delay cell that
# covers it, with 20 ps of setup kept, in place of a chain of hold cells behind the buffer.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc port_slack {port side} {
    set path [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} { return Inf }
    get_property $path slack
}
set resized_ports 0
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} continue
    if {[port_slack $port min] >= 5.0} continue
    set loads [lmap iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {[llength [$buffer getITerms]] > 4} continue
    set original [[$buffer getMaster] getName]
    set chosen $original
    foreach cell $delay_cells {
        replace_cell [$buffer getName] $cell
        if {[port_slack $port max] < 20.0} break
        set chosen $cell
        if {[port_slack $port min] >= 5.0} break
    }
    if {[[$buffer getMaster] getName] ne $chosen} { replace_cell [$buffer getName] $chosen }
    if {$chosen ne $original} { incr resized_ports }
}
puts "input ports: $resized_ports port buffers made delay cells"

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SCAN CHAINS ON THE TREE
source $::env(FLOW_DIR)/scan_restitch.tcl
global_connect
estimate_parasitics -placement

# SLEW AND LOAD
# Later repairs resize and rebuffer, and a broadcast such as the staging write address reached 410 ps of slew.
# The hold delay cells are barred until hold repair: setup repair took them as buffers, about 200 in a build,
# one of them on the worst path, and the setup that the stage ended with then spread over 47 ps between builds.
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design

# SCAN ENABLE ROOT DELAY
# scan_en reaches every SE pin and clock-gate test enable through the buffer tree that repair_design built, and
# its hold counts from the reference register's early arrival as any input's does. Delay cells after its port
# buffer cover the pins' common shortfall once, where hold repair would add cells at the leaves. Its setup is
# timed in shift mode only, with 8 ns to spare.
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set scan_enable_net [[[$iterm getInst] findITerm Y] getNet] }
}
set scan_enable_cells 0
while {$scan_enable_cells < 8} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= 5.0} break
    set root [[$scan_enable_net getFirstOutput] getInst]
    set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_R] scan_enable_delay_$scan_enable_cells]
    set delayed [odb::dbNet_create $block scan_enable_delayed_$scan_enable_cells]
    foreach iterm [$scan_enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $delayed
        }
    }
    [$delay findITerm A] connect $scan_enable_net
    [$delay findITerm Y] connect $delayed
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    set scan_enable_net $delayed
    incr scan_enable_cells
    estimate_parasitics -placement
}
global_connect
puts "scan_en: $scan_enable_cells delay cells after its port buffer"

# SETUP REPAIR
# scan_en is held low for setup, as in functional mode.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# HOLD REPAIR
# Both corners are loaded, so hold is repaired at SS and FF together. The cells that hold repair adds are
# counted apart from the rest.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold repair: $hold_cells cells added"

detailed_placement
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constraints

# REPORTS
estimate_parasitics -placement
file delete $out/3_cts.slack.txt
set_case_analysis 0 [get_ports scan_en]
report_corner_slack $out/3_cts.slack.txt func {setup hold}
set_case_analysis 1 [get_ports scan_en]
report_corner_slack $out/3_cts.slack.txt shift hold
unset_case_analysis [get_ports scan_en]
set summary [open $out/3_cts.slack.txt a]
puts $summary "hold cells $hold_cells"
puts $summary "cells [llength [$block getInsts]]"
close $summary
report_clock_latency
report_design_area

write_db $out/3_cts.odb
write_def $out/3_cts.def
