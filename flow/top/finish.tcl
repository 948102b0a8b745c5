# Timing repair on extracted wires, fill, and the final views of oilbird_ctm

set lib_corners {SS FF}
source flow/top/setup.tcl
load_stage 8_route
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable
tighten_ingest_hold $::env(TOP_INGEST_HOLD_MARGIN)
set_propagated_clock [all_clocks]
set_layout_rules
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# A few long branches of the trees break the 90 ps clock slew limit once routed.
even_routed_clock_trees $::env(TOP_CLOCK_SLEW) $rules

# A narrow miss is worth every round: the repair then also shortens late nets that go round
# and moves the clocks of late registers.
repair_routed_design $::env(TOP_HOLD_MARGIN) $::env(TOP_SLEW_MARGIN) $rules {} all_gains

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
write_db $final/$::env(TOP).odb
write_def $final/$::env(TOP).def
write_verilog $final/$::env(TOP).v
write_sdc $final/$::env(TOP).sdc

extract_for_timing $rules
write_spef $final/$::env(TOP).spef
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

write_layout_gds $platform/KLayout/asap7.lyt {fake.*} \
    [concat [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] [list $::env(TOP_PART_GDS)]] $final/$::env(TOP).gds
