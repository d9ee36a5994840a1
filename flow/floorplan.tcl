source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set out $::env(OUT_DIR)

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc staging_place {name} {
    if {[regexp {g_lane\[(\d)\]\.u_lane\.u_(save|restore)_ram\.u_macro$} $name -> lane role]} { return [list $lane $role] }
    if {[regexp {u_check\.u_(save|restore)_ram\.u_macro$} $name -> role]} { return [list C $role] }
    return {}
}

# DESIGN
read_verilog $::env(NETLIST)
link_design rockfish_pce
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# MACROS
source $::env(FLOW_DIR)/macros.tcl
check_macros

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $::env(FLOW_DIR)/pins.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# CHECKS
# Constraints are checked before the scan swap, whose SI pins stay open until the chains are stitched.
check_constraints

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl
check_supplies
report_design_area

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
