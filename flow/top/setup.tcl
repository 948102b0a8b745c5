# Libraries, layers and wire values shared by the top's stages

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

# From the clock tree on, stages time SS for setup and both SS and FF for hold. They set
# lib_corners before sourcing this file.
if {![info exists lib_corners]} { set lib_corners [list $corner] }
if {[llength $lib_corners] > 1} { define_corners {*}$lib_corners }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_PART_LEF)

# The regfile's view is typical only and stands in for every corner. The partition has a
# view of each corner.
proc read_corner_libraries {lib_corner args} {
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz AO_${vt}_${lib_corner}_nldm_211120.lib.gz \
                           OA_${vt}_${lib_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${lib_corner}_nldm_220123.lib] {
            read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty {*}$args $::platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty {*}$args [string map [list _SS. _${lib_corner}.] $::env(TOP_PART_LIB)]
}
if {[llength $lib_corners] > 1} {
    foreach lib_corner $lib_corners { read_corner_libraries $lib_corner -corner $lib_corner }
} else {
    read_corner_libraries $corner
}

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
    # The clock trunk's long wires are held to M5 to M7, whose resistance is half of M2's.
    set_routing_layers -signal M2-M7 -clock M5-M7
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG*}
}

proc report_to {name command} {
    uplevel 1 [list with_output_to_variable ::report_text $command]
    set file [open $::build/reports/$name w]
    puts -nonewline $file $::report_text
    close $file
}

source flow/reports.tcl
source tools/layout_steps.tcl

# Sign-off measures each ingest input from the register nearest to the mean clock arrival as it
# finds it, which can be another register than the flow's pick: on one layout it read hold 9 ps
# short at FF where the flow read it met. From the clock tree on, the flow repairs the ingest
# inputs' hold as if their data came margin ps earlier.
proc tighten_ingest_hold {margin} {
    set outside [at_mean_arrival clk_ingest]
    set_input_delay {*}$outside -min [expr {-$margin}] [get_ports {ingest*_valid ingest*_data[*] ingest*_last}]
}

# The output ports carry the flight revision's extra 5 ps of hold uncertainty from the clock tree
# on, so that its ECO need not buffer them.
proc tighten_output_hold {margin} {
    set outside [at_mean_arrival clk_core]
    set_output_delay {*}$outside -min [expr {-$margin}] \
        [get_ports {out*_valid out*_data[*] out*_last out*_pol[*] out*_tile[*] out*_fill[*] out0_status}]
}

# The flow leaves scan_en free, so that its net is buffered as a tree and the shift paths are
# repaired too, but no path from it is timed: the sign-off modes hold it by case analysis.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
