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
# Cells, macros and pins, with the supply grid left out so that the floorplan shows.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
