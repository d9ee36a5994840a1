set top $::env(TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# LIBRARIES
# The slow corner's LVT sequential library comes first and sets the units (ps, fF).
# Flip-flops and clock gates stay LVT, logic may take RVT, LVT and SLVT, and the macros' views come last.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# CELLS
# Only DFFHQN has a scan twin (SDFH), so every other flop is barred: DFFHQx4 (Q output), the falling-edge,
# asynchronous and latch cells, and the scan cells themselves, which the flow swaps in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# SLVT costs leakage, so it counts as 30% larger than its LVT twin and is taken only on late paths.
# The port budgets count from the mean clock arrival at the registers, not from the clock pin, so inputs gain
# nothing from the depth of the tree: the estimate gets a tree of no latency, and the uncertainty stands for skew.
set_layout_estimate -figures {leak_price 0.3 latency 0 latency_growth 0}
set_thread_count $::env(THREADS)

# REGISTERS
# Every register of the RTL keeps its name and polarity, so equivalence pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set files [split [string trim [read [open $::env(RTL_LIST)]]] "\n"]
set parameters {}
if {[info exists ::env(NUM_WCE)] && $::env(NUM_WCE) ne ""} {
    lappend parameters -parameter NUM_WCE=$::env(NUM_WCE)
}
read_rtl -top $top {*}$parameters {*}$files
link_design

# Instantiated clock gates stay, including any whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# SYNTHESIS
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
report_results
