# Picture of the routed partition

set platform $::env(PLATFORM_DIR)
set build $::env(PART_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/final/ctm_partition.def

# cells, macros and signal wires, with the M6 supply straps only
save_image -resolution 0.3 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
    -display_option {Layers/M5 false} -display_option {Layers/V1 false} \
    -display_option {Layers/V2 false} -display_option {Layers/V3 false} \
    -display_option {Layers/V4 false} -display_option {Layers/V5 false} \
    -display_option {Misc/Instances/Names false} \
    $build/ctm_partition_routed.png
