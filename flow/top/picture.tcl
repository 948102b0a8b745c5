# Picture of the routed top, drawn from its final DEF

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_PART_LEF)
read_def $build/final/oilbird_ctm.def

# Supply wires and fill are left out, so that the partitions, regfiles, signal wires and the
# clock trunk show.
save_image -resolution 0.7 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $build/oilbird_ctm_routed.png
