# Abstract of the placed partition

source flow/partition/setup.tcl
load_stage 5_place
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl

# The placed partition has no clock tree yet, and its gated clock net with some 8,000 sinks
# would give the views slews of several nanoseconds. A provisional tree, built in this session
# only and never saved, gives them a latency and clock slews close to what the real tree
# will have. The views are estimates until they are written from the routed partition.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

set out $build/abstract
file mkdir $out
write_timing_model -library_name ctm_partition_$corner -cell_name ctm_partition $out/ctm_partition_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/ctm_partition.lef
    report_clock_skew -digits 1 > $build/reports/abstract_clock.rpt
    report_clock_latency -digits 1 >> $build/reports/abstract_clock.rpt
    report_check_types -min_pulse_width -max_slew -violators -digits 1 >> $build/reports/abstract_clock.rpt
}
