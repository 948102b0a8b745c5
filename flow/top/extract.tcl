# Parasitics of a top DEF for the ECO's timing, extracted by OpenROAD

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_PART_LEF)
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the vias no resistance, so each cut layer takes the platform's
# own figure from setRC.tcl (kilohms there, ohms here).
set stream [open $platform/setRC.tcl]
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $stream]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
}
close $stream

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
