source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corner_report.tcl
source $::env(FLOW_DIR)/route_repair.tcl
set out $::env(OUT_DIR)

# DESIGN
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)

# DETAILED ROUTE
detailed_route -output_drc $out/5_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# RAIL-END STRAPS
# Laid on the routed database, so that the global routes and the repairs on them are those of the grid without
# them. The detailed router then mends the wires that the straps meet.
source $::env(FLOW_DIR)/rail_end_straps.tcl
detailed_route -output_drc $out/5_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
repair_route_violations $out/5_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
repair_trunk_widths $out/5_route.trunk.def -output_drc $out/5_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
repair_route_violations $out/5_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_antennas -report_file $out/5_route.antenna.rpt

# REPORTS
# Timing on the routed wires is left to the final stage, which extracts them.
# The ECO stage routes again and must end with none; here a missing or unreadable report stops the flow.
set markers [route_violations $out/5_route.drc.rpt]
puts "detailed route: $markers violations left"

write_db $out/5_route.odb
