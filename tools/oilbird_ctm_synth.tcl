# Synthesis of oilbird_ctm at the slow corner, with the partitions and regfiles as black boxes

set platform $::env(PLATFORM_DIR)
set out $::env(TOP_SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, two thresholds, then the views of the regfile and the partition
foreach vt {RVT LVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TOP_PART_LIB)

# Registers map to DFFHQN so that the layout can swap them for SDFH. The reset synchronizers
# keep the asynchronous flop, which has no scan twin and stays out of the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top oilbird_ctm -blackbox ctm_partition {*}$::env(TOP_RTL)
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist -flat $out/oilbird_ctm.v
