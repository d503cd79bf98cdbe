# Layout pictures

set platform $::env(PLATFORM)
set release $::env(RELEASE)
set def_file $::env(PICTURE_DEF)
set prefix $::env(PICTURE_PREFIX)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [glob $release/lef/*.lef] {
    read_lef $macro
}
read_def $def_file

# Save the whole block with every layer
save_image -resolution 0.1 ${prefix}_all.png

# Save the cells and macros without the supply nets
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} ${prefix}_signals.png
puts "picture: ${prefix}_all.png ${prefix}_signals.png"
