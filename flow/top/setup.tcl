# Libraries, layers and wire values shared by the top's stages

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_PART_LEF)

# The regfile's view is typical only and stands in for every corner.
foreach vt {RVT LVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty [string map [list _SS. _${corner}.] $::env(TOP_PART_LIB)]

proc load_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# M8 and M9 carry power only.
proc set_layout_rules {} {
    source $::platform/setRC.tcl
    if {[info exists ::env(TOP_WIRE_LAYERS)] && $::env(TOP_WIRE_LAYERS) ne ""} {
        set_wire_rc -signal -layers $::env(TOP_WIRE_LAYERS)
    }
    set_routing_layers -signal M2-M7 -clock M2-M7
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG*}
}

proc report_to {name command} {
    set file [open $::build/reports/$name w]
    puts $file [uplevel 1 [list with_output_to_variable text $command]]
    close $file
}
