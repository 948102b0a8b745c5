# Synthesis of ctm_partition at the slow corner

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, three thresholds, SRAM view last
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Scan flops, latches, the Q-output flop (no scan twin) and negative-edge cells stay out,
# so that every register maps to DFFHQN and the layout can swap it for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top ctm_partition {*}$::env(PART_RTL)
read_sdc -read_dir /opt/signoff $::env(PART_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist -flat $out/ctm_partition.v
