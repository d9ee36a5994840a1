set timing_corners {tt}
source $::env(FLOW_DIR)/corners.tcl

# DESIGN
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

# GRID RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# Cells switch at the timer's default activity, and the macros draw the specification's estimate, since their
# views carry no power.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 -corner tt
    } elseif {$master in {fakeram7_64x28 fakeram_32x46}} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 -corner tt
    }
}
report_power -corner tt

# SOURCES
# The block is fed over its supply pins, the M9 straps, with a source every 10 um along each.
set supply 0.7
set limit 0.03
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set failed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set sources [open $::env(REPORT).$net_name.vsrc w]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            for {set y [expr {[$box yMin] / double($dbu) + 5.0}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 10.0}]} {
                puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
            }
        }
    }
    close $sources
    analyze_power_grid -net $net_name -corner tt -vsrc $::env(REPORT).$net_name.vsrc \
        -voltage_file $::env(REPORT).$net_name.csv

    # Worst pin voltage against the source
    set file [open $::env(REPORT).$net_name.csv]
    gets $file
    set worst 0.0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {$voltage eq ""} continue
        set worst [expr {max($worst, abs($voltage - $volts))}]
    }
    close $file
    set share [expr {$worst / $supply}]
    puts $report [format "%-4s worst static drop %.2f mV, %.2f%% of %.2f V" $net_name [expr {1000 * $worst}] [expr {100 * $share}] $supply]
    if {$share > $limit} { set failed 1 }
}
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$failed} {
    error "ir drop: a supply drops over [expr {100 * $limit}]%"
}
puts "ir drop: PASS"
