# Detailed route of oilbird_ctm

set lib_corners {SS FF}
source flow/top/setup.tcl
load_stage 7_groute
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_layout_rules
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUST)

global_route -congestion_report_file $build/reports/congestion.rpt
detailed_route -output_drc $build/reports/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
save_stage 8_route
