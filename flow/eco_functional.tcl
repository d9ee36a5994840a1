set timing_corners {ss tt ff}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
set out $::env(OUT_DIR)

# DESIGN
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The ECO's cells take no SLVT, so that the block's SLVT share stays at release 1.1's or below.
set_dont_use {*_ASAP7_75t_SL}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MODES
proc set_mode {mode} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    } elseif {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}

proc worst_slack {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return Inf }
    get_property $path slack
}

proc design_figures {} {
    set figures [dict create]
    set_mode func
    dict set figures func_ss_setup [worst_slack max ss]
    dict set figures func_ff_hold [worst_slack min ff]
    dict set figures func_ss_hold [worst_slack min ss]
    set_mode shift
    dict set figures shift_ff_hold [worst_slack min ff]
    dict set figures shift_ss_hold [worst_slack min ss]
    set_mode free
    dict set figures limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$master isBlock]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
    }
    dict set figures cells $cells
    dict set figures area $area
    return $figures
}

# The database, DEF and netlist are written before extraction, which drops the router's patches. The netlist
# leaves out fill and taps.
proc write_outputs {} {
    global out
    write_db $out/6_final.odb
    write_def $out/6_final.def
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/6_final.v
}

proc extract_again {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# PORT REFERENCE
# The port budgets count from the register whose clock arrives nearest the mean arrival over all registers, in
# each corner. Registers that the ECO adds move that mean, and with it the reference and every port path.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc port_reference {corner} {
    set arrivals {}
    set net_arrivals [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set db_pin [sta::sta_to_db_pin $pin]
        set inst [$db_pin getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set arrival [clock_arrival $pin $corner]
        lappend arrivals [list [get_full_name $pin] $arrival [[$db_pin getNet] getName]]
        dict set net_arrivals [[$db_pin getNet] getName] $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {
        list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 2] }]] 0]
    dict create mean $mean nearest [lindex $nearest 0] net [lindex $nearest 2] count [llength $arrivals] \
        net_arrivals $net_arrivals
}

proc report_references {label} {
    set_mode func
    set references [dict create]
    foreach corner {ss ff} {
        set reference [port_reference $corner]
        dict set references $corner $reference
        puts [format "functional eco: %s %s mean clock arrival %.3f ps over %d registers, nearest %s" $label $corner \
            [dict get $reference mean] [dict get $reference count] [dict get $reference nearest]]
    }
    set_mode free
    return $references
}

# START
# The release database is timed on its own extracted wires, so the figures before and after the edits compare.
extract_again $out/eco_start.spef
set references_before [report_references start]
set before [design_figures]
puts "functional eco: start at [dict get $before func_ss_setup] ps setup (SS), [dict get $before func_ff_hold] ps hold (FF)"

# MARGINS
# Hold keeps 5 ps at FF and SS in both modes, as the hold-recovery stage of the release does: sign-off takes its
# own reference register for the port budgets and has read input paths up to 5 ps below this timer. Setup at SS
# may not fall below 0, nor below the release's own worst slack.
set hold_margin 5.0
set setup_floor [expr {min(0.0, [dict get $before func_ss_setup])}]

# The registers that the ECO adds or changes keep 20 ps of hold in this timer. On the first ECO layout sign-off
# read the added restore-slot registers 14.5 ps below it at FF (-3.4 against +11.1 ps): their clock pins hang
# on other leaf nets than the tree builder balanced, and this session's fast corner gave their cells slower
# delays than sign-off's.
set eco_hold_margin 20.0

# Setup at the ECO's registers may not fall below the release's own worst setup in this timer, which read the
# release 11 ps below sign-off, so the ECO's paths never become the block's worst. A first layout without this
# floor put error_slot at +29.7 ps at sign-off, under release 1.1's +34.9.
set eco_setup_floor [expr {max(0.0, [dict get $before func_ss_setup])}]

# Registers of the release whose scan input the edits link again (eco_relink below).
set scan_relinked {}

proc missed_endpoints {hold_margin setup_floor {eco_registers {}} {eco_hold_margin 0.0} {eco_setup_floor -Inf}} {
    set ends [dict create]
    set watched [dict create]
    # Names are compared without the escapes that the database keeps on brackets.
    foreach name $eco_registers {
        dict set watched [string map {\\ ""} $name]/D 1
        dict set watched [string map {\\ ""} $name]/SI 1
    }
    foreach name $::scan_relinked { dict set watched [string map {\\ ""} $name]/SI 1 }
    foreach mode {free func} {
        set_mode $mode
        foreach end [find_timing_paths -path_delay min -scenes {ff ss} -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max [expr {max($hold_margin, $eco_hold_margin)}]] {
            set endpoint [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            set key [string map {\\ ""} $endpoint]
            set wanted [expr {[dict exists $watched $key] ? $eco_hold_margin : $hold_margin}]
            if {$slack >= $wanted} continue
            if {[dict exists $ends $endpoint]} {
                set short [expr {max([dict get $ends $endpoint short], $wanted - $slack)}]
            } else {
                set short [expr {$wanted - $slack}]
            }
            dict set ends $endpoint [dict create kind hold short $short]
        }
    }
    set_mode func
    foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max [expr {max($setup_floor, $eco_setup_floor) - 0.01}]] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set floor [expr {[dict exists $watched [string map {\\ ""} $endpoint]] ? max($setup_floor, $eco_setup_floor) : $setup_floor}]
        if {[get_property $end slack] >= $floor} continue
        dict set ends $endpoint [dict create kind setup short [expr {$floor - [get_property $end slack]}]]
    }
    set_mode free
    return $ends
}
set missed_at_start [missed_endpoints $hold_margin $setup_floor]

# INPUT HOLD RECOVERY
# Release 1.1's worst hold at FF at sign-off is +1.0 ps, on input ports into lane registers, and the next input
# endpoints follow within tenths of a ps. Their launch counts from the port budgets' reference register, which the
# added registers move with the mean clock arrival. The input endpoints whose hold at FF lies within 2 ps of the
# release's worst input hold in this timer therefore get one delay cell each ahead of the register, so that
# release 1.1's hold is not spent; at most 40 of them, or the stage stops.
set input_hold_window 2.0
set input_hold_most 40
proc input_hold_endpoints {window} {
    set worst Inf
    set found {}
    foreach mode {func shift} {
        set_mode $mode
        set ends [find_timing_paths -path_delay min -scenes ff -from [all_inputs] -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack -slack_max 100.0]
        if {[llength $ends]} { set worst [expr {min($worst, [get_property [lindex $ends 0] slack])}] }
        lappend found {*}$ends
    }
    set_mode free
    set names [dict create]
    foreach end $found {
        if {[get_property $end slack] < $worst + $window} { dict set names [get_full_name [get_property $end endpoint]] 1 }
    }
    list $worst [lsort [dict keys $names]]
}
lassign [input_hold_endpoints $input_hold_window] input_hold_worst input_hold_ends
puts [format "functional eco: worst input hold at FF %.1f ps, %d input endpoints within %.1f ps" \
    $input_hold_worst [llength $input_hold_ends] $input_hold_window]
if {[llength $input_hold_ends] > $input_hold_most} {
    error "functional eco: [llength $input_hold_ends] input endpoints within $input_hold_window ps of the worst input hold, more than $input_hold_most"
}

# EDIT COMMANDS
# The edits come from scripts/eco_edits.py. Every name they give must be new or must exist, so that a stale
# edit list stops the stage instead of joining the wrong pins.
set added {}
set removed {}
set joined_nets {}
set eco_registers {}

proc eco_cell {name cell} {
    global block db added eco_registers
    if {[$block findInst $name] ne "NULL"} { error "functional eco: $name already exists" }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "functional eco: no cell $cell" }
    odb::dbInst_create $block $master $name
    lappend added $name
    if {[regexp {^(DFF|SDF)} $cell]} { lappend eco_registers $name }
}

proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { error "functional eco: net $name already exists" }
    odb::dbNet_create $block $name
}

proc eco_clock_net {name} {
    eco_net $name
    [[ord::get_db_block] findNet $name] setSigType CLOCK
}

proc eco_iterm {name pin} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "functional eco: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "functional eco: $name has no pin $pin" }
    return $iterm
}

proc eco_connect {name pin net_name} {
    global block joined_nets
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "functional eco: no net $net_name for $name/$pin" }
    set iterm [eco_iterm $name $pin]
    if {[$iterm getNet] ne "NULL"} { error "functional eco: $name/$pin is already connected" }
    $iterm connect $net
    lappend joined_nets $net_name
}

proc eco_reconnect {name pin net_name} {
    global block joined_nets eco_registers
    lappend eco_registers $name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "functional eco: no net $net_name for $name/$pin" }
    set iterm [eco_iterm $name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "functional eco: $name/$pin was not connected" }
    lappend joined_nets [$old getName]
    $iterm disconnect
    $iterm connect $net
    lappend joined_nets $net_name
}

# A register of the release whose scan input now comes from an added register. Its scan input keeps the ECO's
# hold margin, as the added registers' inputs do.
proc eco_relink {name pin net_name} {
    global block joined_nets scan_relinked
    if {$pin ne "SI"} { error "functional eco: only a scan input is linked again, not $name/$pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "functional eco: no net $net_name for $name/$pin" }
    set iterm [eco_iterm $name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "functional eco: $name/$pin was not connected" }
    lappend joined_nets [$old getName]
    $iterm disconnect
    $iterm connect $net
    lappend joined_nets $net_name
    lappend scan_relinked $name
}

# A swept cell's nets are routed again, and a net left without pins is deleted.
proc eco_remove {name} {
    global block removed joined_nets
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "functional eco: no instance $name to remove" }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } else {
            lappend joined_nets [$net getName]
        }
    }
    lappend removed $name
}

proc eco_place {name x y} {
    global block
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# FILL
# The release's fill is taken out before the new cells are legalized and put back under its own names wherever
# no new cell landed, so that every start cell, fill included, keeps its place. Gaps left beside the new cells
# get fill of their own.
proc take_fill {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            lappend fill [list [$inst getName] [$master getName] [$inst getOrient] {*}[$inst getLocation]]
            odb::dbInst_destroy $inst
        }
    }
    return $fill
}

proc put_back_fill {fill names} {
    global db
    set block [ord::get_db_block]
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set kept 0
    set dropped {}
    foreach entry $fill {
        lassign $entry name master_name orient x y
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set clear 1
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x < $right && $left < $x_max && $y < $top && $bottom < $y_max} { set clear 0; break }
        }
        if {!$clear} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    set fillers {}
    foreach vt {L R SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement -prefix ECO_FILLER_ $fillers
    return [list $kept $dropped]
}

# Only cells that the edits add may move: every other cell is locked while the placer runs, then given back
# its status.
proc legalize_new {names} {
    set block [ord::get_db_block]
    set statuses [dict create]
    set new [dict create]
    foreach name $names { dict set new $name 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED}} {
            dict set statuses [$inst getName] $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# Place and cell of each named instance. A later pass routes again only the nets of cells that it added, moved
# or resized: a net whose wire is taken away without a change that global routing sees gets no new guides, and
# the detailed router then leaves it open.
proc cell_state {names} {
    set block [ord::get_db_block]
    set state [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        dict set state $name [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}

proc cell_names {} {
    lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}

# Nets that the edits touched lose their wires and are routed again.
proc route_touched {joined_nets names drc_report} {
    global min_signal_layer max_signal_layer
    set block [ord::get_db_block]
    set touched [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    foreach name $joined_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched $name $net }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
    list [dict size $touched] [route_violations $drc_report] [dict keys $touched]
}

# Each new hold miss gets a delay cell ahead of its endpoint, as the release's hold-recovery stage does.
# The delay cell is sized to the shortfall: an HB1 gives about 15 ps at FF, an HB2 about 25 and an HB3 about 35.
proc mend_hold {misses} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mended {}
    foreach miss $misses {
        lassign $miss endpoint short
        set cell [expr {$short <= 12.0 ? "HB1xp67_ASAP7_75t_R" : ($short <= 22.0 ? "HB2xp67_ASAP7_75t_R" : "HB3xp67_ASAP7_75t_R")}]
        set pin [get_pins $endpoint]
        set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {
            expr {$value / double($dbu)} }]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name eco_hold -net_name eco_hold_net]
        lappend mended [get_full_name $buffer]
    }
    return $mended
}

# EDITS
set fill [take_fill]
global_route -start_incremental
source $::env(EDITS)

# RECOVERY
# In release 1.1 one endpoint is below 40 ps of setup at SS at sign-off: rf_wreq_ready into lane 0's restore
# macro, at +34.9 ps, where the next is above +40. Every cell of that path but the input's hold buffer is
# already SLVT. The added registers move the mean clock arrival, and with it the port budgets' reference
# register, by a few tenths of a ps, and the new wires couple onto the path's nets as much again. The hold
# buffer therefore goes from RVT to LVT, the same footprint and pins, so that the path gains about 12 ps at SS;
# the input's hold at FF (+14.6 ps at sign-off, into u_stg.rf_wreq_valid) keeps several ps.
set resized {}
foreach {name cell} {input1635 HB2xp67_ASAP7_75t_L} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "functional eco: no instance $name to swap" }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "functional eco: no cell $cell" }
    set was [[$inst getMaster] getName]
    if {[$master getWidth] != [[$inst getMaster] getWidth]} { error "functional eco: $cell is not the footprint of $was" }
    $inst swapMaster $master
    lappend resized $name
    puts "functional eco: $name swapped from $was to $cell"
}
global_connect
set input_hold_cells [mend_hold [lmap end $input_hold_ends { list $end 10.0 }]]
set new_cells [concat $added $input_hold_cells]
legalize_new $new_cells
lassign [put_back_fill $fill $new_cells] fill_kept fill_dropped
lassign [route_touched $joined_nets $new_cells $out/eco.drc.rpt] routed_nets route_misses touched_nets
check_macros
check_supplies
write_outputs
extract_again $out/6_final.spef

# REPAIR
# The copied cells come from synthesis at their smallest size, and the cone spans the strip, so its nets are
# repaired on the extracted wires: slew and load first, then setup, then hold. Every start cell is kept from the
# repair, so only new cells are sized and only new buffers are added. Each pass routes the touched nets again
# and extracts them, at most six times.
proc protect_start {names} {
    set new [dict create]
    foreach name $names { dict set new $name 1 }
    set open_nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $new [$inst getName]]} {
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set open_nets [[$iterm getNet] getName] 1 }
        }
    }
    # Nets without a new cell on them are kept too, so that the repair buffers no path of the release.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $open_nets [$net getName]]} { $net setDoNotTouch 1 }
    }
}

proc release_start {} {
    foreach inst [[ord::get_db_block] getInsts] { $inst setDoNotTouch 0 }
    foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch 0 }
}

set mended {}
for {set pass 0} {$pass < 6} {incr pass} {
    set misses [missed_endpoints $hold_margin $setup_floor $eco_registers $eco_hold_margin $eco_setup_floor]
    set new_hold {}
    set new_setup {}
    dict for {endpoint kind} $misses {
        if {[dict exists $missed_at_start $endpoint]} continue
        if {[dict get $kind kind] eq "hold"} {
            lappend new_hold [list $endpoint [dict get $kind short]]
        } else {
            lappend new_setup $endpoint
        }
    }
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "functional eco: pass $pass, [llength $new_setup] new setup misses, [llength $new_hold] new hold misses, $limit_misses slew or load misses"
    if {![llength $new_hold] && ![llength $new_setup] && $limit_misses <= [dict get $before limit_misses]} break

    set fill [take_fill]
    global_route -start_incremental
    set joined_nets {}
    set names_before [dict create]
    foreach name [cell_names] { dict set names_before $name 1 }
    set state_before [cell_state $new_cells]
    if {[llength $new_setup] || $limit_misses > [dict get $before limit_misses]} {
        protect_start $new_cells
        repair_design
        set_mode func
        repair_timing -setup -setup_margin [expr {$eco_setup_floor + 2.0}] -skip_pin_swap
        set_mode free
        release_start
    } else {
        lappend mended {*}[mend_hold $new_hold]
    }
    foreach name [cell_names] {
        if {![dict exists $names_before $name]} { lappend new_cells $name }
    }
    legalize_new $new_cells
    lassign [put_back_fill $fill $new_cells] fill_kept more_dropped
    lappend fill_dropped {*}$more_dropped
    set changed [lmap name $new_cells {
        if {[dict exists $state_before $name] && [dict get $state_before $name] eq [dict get [cell_state [list $name]] $name]} continue
        set name
    }]
    lassign [route_touched $joined_nets $changed $out/eco.drc.rpt] nets route_misses more_touched
    lappend touched_nets {*}$more_touched
    write_outputs
    extract_again $out/6_final.spef
}
set references_after [report_references eco]
set after [design_figures]
set misses [missed_endpoints $hold_margin $setup_floor $eco_registers $eco_hold_margin $eco_setup_floor]
set new_misses [lmap endpoint [dict keys $misses] { if {[dict exists $missed_at_start $endpoint]} continue; set endpoint }]

# OPEN AND UNPLACED
# Every signal net with a load has one driver, every net between pins is routed, and every cell is placed.
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]]
    set loads [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set bterm } else continue }]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers + $loads == 0} continue
    if {($loads > 0 && $drivers != 1) || ($drivers + $loads > 1 && [$net getWire] eq "NULL")} {
        lappend open_nets [$net getName]
    }
}
set unplaced [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue; $inst getName }]
check_constraints

# REPORT
set report [open $out/eco.txt w]
set lines [list [format "%-26s %10s %10s" figure release eco]]
foreach {key label format} {
    cells "placed cells" %d
    area "cell area (um2)" %.1f
    func_ss_setup "func ss setup (ps)" %.1f
    func_ff_hold "func ff hold (ps)" %.1f
    func_ss_hold "func ss hold (ps)" %.1f
    shift_ff_hold "shift ff hold (ps)" %.1f
    shift_ss_hold "shift ss hold (ps)" %.1f
    limit_misses "slew or load misses" %d
} {
    lappend lines [format "%-26s %10s %10s" $label [format $format [dict get $before $key]] [format $format [dict get $after $key]]]
}
lappend lines "edits: [llength $new_cells] cells added, [llength $mended] of them hold cells and [llength $input_hold_cells] input hold cells, [llength $removed] swept, [llength $resized] swapped in threshold"
lappend lines "fill: $fill_kept fill cells kept in place, [llength [lsort -unique $fill_dropped]] taken out under new cells"
lappend lines "routing: [llength [lsort -unique $touched_nets]] nets routed again, $route_misses DRC violations left"
lappend lines "nets: [llength $open_nets] open or undriven, cells: [llength $unplaced] unplaced"
lappend lines [format "after: %d endpoints newly under %.1f ps of hold (%.1f ps at the ECO's registers) or below %.1f ps of setup (%.1f ps at the ECO's registers)" [llength $new_misses] $hold_margin $eco_hold_margin $setup_floor $eco_setup_floor]
foreach line $lines {
    puts $report $line
    puts $line
}
close $report
set lists [open $out/eco_lists.tcl w]
puts $lists "set eco_added {[lsort $new_cells]}"
puts $lists "set eco_removed {[lsort $removed]}"
puts $lists "set eco_fill_removed {[lsort -unique $fill_dropped]}"
puts $lists "set eco_rerouted {[lsort -unique $touched_nets]}"
close $lists

if {[llength $open_nets] || [llength $unplaced]} {
    error "functional eco: [llength $open_nets] open nets, such as [lrange $open_nets 0 4], and [llength $unplaced] unplaced cells"
}
if {$route_misses > 0} {
    error "functional eco: $route_misses DRC violations left in the routing, see $out/eco.drc.rpt"
}
if {[llength $new_misses]} {
    error "functional eco: [llength $new_misses] endpoints miss hold or setup on the routed wires, such as [lrange $new_misses 0 4]"
}
if {[dict get $after limit_misses] > [dict get $before limit_misses]} {
    report_check_types -max_slew -max_capacitance -violators
    error "functional eco: slew or load misses rose from [dict get $before limit_misses] to [dict get $after limit_misses]"
}
