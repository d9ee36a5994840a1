set block [ord::get_db_block]

# PIN TABLE
# Every signal port is placed where the table puts it, and a port without a row, or a row without a port,
# stops the floorplan.
set table [open $::env(PIN_TABLE)]
set header [gets $table]
if {$header ne "pin,direction,interface,edge,layer,x_um,y_um,width_um,length_um"} {
    error "pin table $::env(PIN_TABLE): unexpected header '$header'"
}
set listed {}
while {[gets $table line] >= 0} {
    lassign [split $line ,] pin direction interface edge layer x y width length
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { error "pin table: the design has no port $pin" }
    if {[$bterm getIoType] ne [string toupper $direction]} { error "pin table: $pin is an [$bterm getIoType] port" }
    if {$edge in {north south}} {
        set size [list $width $length]
    } else {
        set size [list $length $width]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
    dict set listed $pin $interface
}
close $table

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { error "pin table: port [$bterm getName] has no row" }
}
puts "pins: [dict size $listed] placed from the pin table"
