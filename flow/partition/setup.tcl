# Libraries, layers and wire values shared by the partition's stages

set platform $::env(PLATFORM_DIR)
set build $::env(PART_BUILD)
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# The macro's view is typical only and stands in for every corner.
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

proc load_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc set_layout_rules {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M2-M6
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}
}
