# Views of the routed partition for the top: LEF, and Liberty of one corner a session

source flow/partition/setup.tcl
read_db $build/final/$::env(PART).odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final/$::env(PART).spef

set out $build/abstract
file mkdir $out
write_timing_model -library_name ctm_partition_$corner -cell_name ctm_partition $out/ctm_partition_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/ctm_partition.lef
    source flow/clock_arrival.tcl
    set file [open $out/register_latency_SS.txt w]
    puts $file [format %.1f [mean_register_latency core_clk SS]]
    close $file
    report_to abstract_clock.rpt {
        report_clock_skew -digits 1
        report_clock_latency -digits 1
        report_check_types -min_pulse_width -max_slew -violators -digits 1
    }
}
