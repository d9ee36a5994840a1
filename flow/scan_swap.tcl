set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same size and threshold, with SE on scan_en and SI left for stitching.
# Both have only QN, so the function holds with SE low and each chain inverts from flop to flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            error "flop [$inst getName] of [$master getName] has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH"
