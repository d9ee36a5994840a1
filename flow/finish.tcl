set timing_corners {ss tt ff}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corner_report.tcl
set out $::env(OUT_DIR)

# DESIGN
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_constraints

# FINAL DATABASE
# Written before extraction, which drops the router's patches. The netlist leaves out fill and taps.
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

# REPORTS
file delete $out/6_final.slack.txt
set_case_analysis 0 [get_ports scan_en]
report_corner_slack $out/6_final.slack.txt func {setup hold}
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 > $out/6_final.paths.txt
set_case_analysis 1 [get_ports scan_en]
report_corner_slack $out/6_final.slack.txt shift hold
unset_case_analysis [get_ports scan_en]
report_design_area
