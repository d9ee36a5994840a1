# OUTLINE
# The die comes from the make variables, and the core is the whole sites and rows inside its margin.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set core_sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]

# MACRO BAND
set west_block 60.4        ;# AXI manager and its pins, 55 um and one strap pitch
set lane_pitch 27.0        ;# two 8.36 um macros and a 10.28 um channel, lanes abutting
set lane_order {0 1 2 3 C 4 5 6 7}
set macro_halo 1.0         ;# no cells this close to a macro edge
set small_macro_gap 3.0    ;# between the stacked macros of the east block

# ROUTING
set min_signal_layer M2
set max_signal_layer M7

# SCAN
set scan_chains 16
set scan_max_fanout 24

# PLACEMENT
set placement_density 0.62
set west_channel 6.0       ;# cell-free channel centred on the staging band's west edge

# HOLD ON THE ROUTED WIRES
# The ECO and hold recovery stages keep this much hold at SS and FF, in both modes, on the flow's own extraction.
# The port delays count from sign-off's reference registers, so what is left between the two readings is the
# extraction, whose wires carry about 8% more capacitance than sign-off's. Over the endpoints within 15 ps of hold
# at FF the flow read 0.5 ps more than sign-off on average and at most 5.1 ps more, on the R port's data inputs.
set routed_hold_margin 5.0

# SETUP BEFORE ROUTING
# Setup repair after the tree and on the global routes aims this far above zero at SS. Detailed routing and the
# routed stages took 10 to 25 ps of it in the builds of release 2.0, and the project holds sign-off's setup at SS
# to +37.2 ps.
set setup_margin 35.0
