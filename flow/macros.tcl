set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# FIND THE MACROS
# Staging macros by master and by the lane and role in their instance name, the small ones by role.
set staging {}
set small {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq "fakeregfile_128x64"} {
        set place [staging_place $name]
        if {[llength $place]} {
            dict set staging {*}$place $inst
        } else {
            error "staging macro $name is in no lane"
        }
    } elseif {$master in {fakeram7_64x28 fakeram_32x46}} {
        if {![regexp {u_reg\.u_(reloc_rf|reloc_sp|wave_state|barrier_state)\.u_macro$} $name -> role]} {
            error "macro $name has no known role"
        }
        dict set small $role $inst
    }
}
foreach lane $lane_order {
    foreach role {save restore} {
        if {![dict exists $staging $lane $role]} { error "lane $lane has no $role macro" }
    }
}
if {[dict size $small] != 4} { error "found [dict size $small] of the 4 small macros" }

# STAGING BAND
# Each lane has its restore macro mirrored on the west and its save macro on the east, pins facing the channel.
set regfile [[dict get $staging 0 save] getMaster]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
set band_y [snap [expr {$core_lly + ($core_ury - $core_lly - $regfile_height) / 2}] 0.048]
set lane_x [snap [expr {$core_llx + $west_block}] $site_width]
foreach lane $lane_order {
    set restore [dict get $staging $lane restore]
    set save [dict get $staging $lane save]
    place_macro -macro_name [$restore getName] -location [list $lane_x $band_y] -orientation MY -exact
    # The save macro stays one site clear of the next lane's restore macro. Snapped to the nearest site it stood
    # 10 nm short of it, and the router's checker flagged the slit between the two obstructions.
    set next_lane_x [snap [expr {$lane_x + $lane_pitch}] $site_width]
    set save_x [expr {(floor(($next_lane_x - $regfile_width) / $site_width + 1e-6) - 1) * $site_width}]
    place_macro -macro_name [$save getName] -location [list $save_x $band_y] -orientation R0 -exact
    set lane_x $next_lane_x
}

# EAST BLOCK
# The relocation and state macros stand flush with the east edge of the core, pins facing west to the ports' logic.
set stack_height 0.0
foreach role {wave_state barrier_state reloc_rf reloc_sp} {
    set master [[dict get $small $role] getMaster]
    set stack_height [expr {$stack_height + [$master getHeight] / double($dbu) + $small_macro_gap}]
}
set y [expr {$core_lly + ($core_ury - $core_lly - $stack_height + $small_macro_gap) / 2}]
foreach role {wave_state barrier_state reloc_rf reloc_sp} {
    set inst [dict get $small $role]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {floor(($core_urx - $width - $core_llx) / $site_width) * $site_width + $core_llx}]
    place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.048]] -orientation R0 -exact
    set y [expr {$y + $height + $small_macro_gap}]
}

# KEEP-OUTS
# A hard blockage of one halo round every macro keeps cells off the macro pins.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
