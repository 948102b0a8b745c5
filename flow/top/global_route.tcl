# Global route of oilbird_ctm, with repair on the routed wire estimate

set lib_corners {SS FF}
source flow/top/setup.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable
tighten_ingest_hold $::env(TOP_INGEST_HOLD_MARGIN)
tighten_output_hold $::env(TOP_OUTPUT_HOLD_MARGIN)
set_propagated_clock [all_clocks]
set_layout_rules
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUST)

global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_to groute_before_repair.rpt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay min -corner FF -format end -digits 1
}

repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement

# Cells that repair moved or added get new routes.
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

report_to groute_setup.rpt { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 }
report_to groute_summary.rpt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay min -corner SS -format end -digits 1
    report_checks -path_delay min -corner FF -format end -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
    report_design_area
}

save_stage 7_groute
