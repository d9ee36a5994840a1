set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IN_DEF)

# TRUNK AND TAPS
# The trunk's nets and buffers in the first highlight colour, the tap buffers and their matching cells in the
# second, on the macros and the cell outlines without wires of other nets.
select -type Net -name clock_trunk_* -highlight 0
select -type Inst -name clock_trunk_* -highlight 0
select -type Inst -name clock_tap_* -highlight 1
select -type Inst -name clock_trim_* -highlight 1
save_image -resolution 0.5 \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
