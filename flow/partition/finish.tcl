# Timing repair on extracted wires, fill, and the final views of ctm_partition

set lib_corners {SS FF}
source flow/partition/setup.tcl
load_stage 8_route
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_layout_rules
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

repair_routed_design $::env(PART_HOLD_MARGIN) $::env(PART_SLEW_MARGIN) $rules

# fillers and decaps of each threshold voltage in use
set fillers {}
foreach vt {R L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement
set wiring_faults [wiring_fault_count]
write_route_drc $build/reports/final_drc.rpt

set final $build/final
file mkdir $final
write_db $final/$::env(PART).odb
write_def $final/$::env(PART).def
write_verilog $final/$::env(PART).v
write_sdc $final/$::env(PART).sdc

extract_for_timing $rules
write_spef $final/$::env(PART).spef
report_data_slew $build/reports/final_slew.rpt
report_to final_setup.rpt { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 }
report_to final_hold.rpt {
    report_checks -path_delay min -group_path_count 10 -corner FF -digits 1
    report_checks -path_delay min -group_path_count 10 -corner SS -digits 1
}
report_to final_summary.rpt {
    puts "wiring faults: $wiring_faults"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay min -corner SS -format end -digits 1
    report_checks -path_delay min -corner FF -format end -digits 1
    report_clock_skew -digits 1
    report_clock_latency -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
    report_design_area
}

write_layout_gds $platform/KLayout/asap7.lyt {fakeram.*} \
    [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] $final/$::env(PART).gds
