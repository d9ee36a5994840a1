# FLOW CONSTRAINTS: read by the layout flow only, never by sign-off.
# Sign-off times functional mode with rockfish_pce_func.sdc and scan shift with rockfish_pce_shift.sdc, and those
# two files are the design's constraints. The flow repairs both modes in one session, so it reads the functional
# constraints and then takes off their case analysis on scan_en: hold repair then also sees the scan links and
# the scan_en distribution, which only shift mode times at sign-off. Each stage that repairs setup holds scan_en
# low for that repair itself. The flow runs from the project's root.
source constraints/rockfish_pce_func.sdc

# MODE
# scan_en is left free, so that the shift paths are timed beside the functional ones in the flow's session.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# scan_en switches only in test, where shift mode gives it 2 ns of a 10 ns cycle, and sign-off times its setup
# there. Here its setup would count against the 937 ps functional cycle and size its tree for that, so only its
# hold stays timed in this session.
set_false_path -setup -from [get_ports scan_en]

# PORT DELAYS ON THE TREE
# Sign-off times each corner in a session of its own and counts the port budgets from the register nearest that
# corner's mean clock arrival. The flow loads SS and FF together, where no one register is nearest at both, and
# the functional constraints above then take a register that is near at both and nearest at neither. So the
# maximum delays count from the register that sign-off takes at SS, where setup binds, and the minimum delays from
# the one it takes at FF, where hold binds. With one corner loaded, both count from that corner's register.
#
# An input's delays keep the register's clock pin as their reference, so they follow the tree at every corner.
# Setup at SS and hold at FF then read as at sign-off, and hold at SS and setup at FF carry the skew between the
# two registers, a few picoseconds on checks with far more slack. The router keeps a reference pin for -max and
# one for -min, where the open timer that sign-off runs keeps one for both, so no other timer reads this file.
#
# The router takes an output's reference on the capture side (its early arrival for setup, with the common clock
# path credited), which read output setup about 35 ps below sign-off at SS. Each output delay is therefore a plain
# delay against clk, with the register's arrival added as sign-off adds it: the late one at SS on maximum delays
# and the early one at FF on minimum delays. Output setup at FF and output hold at SS then read too well, by the tree's
# insertion between the corners, but each of those checks has more slack than its counterpart at the other corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source flow/port_reference.tcl
    set_propagated_clock [get_clocks clk]
    set corners [lmap scene [sta::scenes] { $scene name }]
    lassign [nearest_mean_register clk [expr {"ss" in $corners ? "ss" : [lindex $corners 0]}]] \
        setup_reference setup_early setup_late
    lassign [nearest_mean_register clk [expr {"ff" in $corners ? "ff" : [lindex $corners end]}]] \
        hold_reference hold_early hold_late
    puts [format "port delays: -max from %s (late %.1f ps), -min from %s (early %.1f ps)" \
        [get_full_name $setup_reference] $setup_late [get_full_name $hold_reference] $hold_early]

    foreach interface {rf_sp axi east} {
        set budget [set ${interface}_budget]
        set_input_delay -clock clk -reference_pin $setup_reference -max $budget [set ${interface}_inputs]
        set_input_delay -clock clk -reference_pin $hold_reference -min $port_min_delay [set ${interface}_inputs]
        set_output_delay -clock clk -max [expr {$budget - $setup_late}] [set ${interface}_outputs]
        set_output_delay -clock clk -min [expr {$port_min_delay - $hold_early}] [set ${interface}_outputs]
    }
}
