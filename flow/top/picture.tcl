# Picture of the placed top, drawn from its DEF

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_PART_LEF)
read_def $build/5_place.def

# Supply and signal wires are left out, so that the partitions, regfiles and cells show. Cells are
# drawn only where they span a pixel or more, hence the fine resolution.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $build/oilbird_ctm_placed.png
