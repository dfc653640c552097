# Picture of a placed level

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set level $::env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "holm_twe"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $::env(LANE_LEF)
}
read_def $build/4_place.def

# Draw cells, blocks and pins without the supply grid
set width [expr {$level eq "holm_twe" ? 3000 : 1200}]
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    $build/4_place.png
puts "picture: wrote $build/4_place.png"
