set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IN_DEF)

# PICTURE
# The buses on M5 to M7 over the macros and cells, at half a micron a pixel, without the supply grid, fill
# and the lower layers.
save_image -resolution 0.5 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M2 false} -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
    $::env(IMAGE)
