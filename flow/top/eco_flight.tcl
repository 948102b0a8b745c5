# Flight ECO of oilbird_ctm on the routed base: 10 ps of hold uncertainty, 90 ps on data nets

set lib_corners {SS FF}
source flow/top/setup.tcl
read_db $::env(FLIGHT_BASE)
set ::clock_tree_built 1
source flow/top/eco_steps.tcl
# Hold repair as repair_hold_misses, keeping a setup margin on the paths that it delays
proc repair_flight_hold {margin setup_margin} {
    set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
    if {$worst < $margin} {
        repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    }
    return $worst
}
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# choose when they are read. Read before the wires' parasitics, they chose another register than
# flat timing does, and the sizing rounds saw the output ingest1_ready as met where flat timing of
# that flight revision read it 2.5 ps short (make signoff of d3bae0c). With the parasitics read
# first, as flat timing reads them, the ECO's last report and flat timing agree on the worst setup.
file mkdir $build/reports $build/extract $build/logs
extract_by_openroad
read_sdc $::env(FLIGHT_SDC)
free_scan_enable
# The ingest and scan inputs keep the base's extra hold margin, since sign-off measures them
# from another reference register than the flow. Without it sign-off read the hold of
# the first ingest chain input 0.6 ps short at FF with the flight's 10 ps, on the flight revision of 117f85a.
tighten_ingest_hold $::env(TOP_INGEST_HOLD_MARGIN)
set_input_delay {*}[at_mean_arrival clk_ingest] -min [expr {-$::env(TOP_INGEST_HOLD_MARGIN)}] \
    [get_ports {scan_in[67] scan_in[68]}]
set top_scan_in {}
for {set chain 48} {$chain < 67} {incr chain} { lappend top_scan_in [get_ports "scan_in\[$chain\]"] }
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(TOP_INGEST_HOLD_MARGIN)}] $top_scan_in
# The output ports keep the references and margins of the base's last block
# (flow/top/finish.tcl), for the same reason.
set setup_reference [reference_at clk_core SS]
set hold_reference [reference_at clk_core FF]
tighten_output_setup $::env(TOP_OUTPUT_SETUP_MARGIN) $setup_reference
tighten_ready_setup $::env(TOP_OUTPUT_SETUP_MARGIN) $setup_reference
tighten_ready_hold $::env(TOP_READY_HOLD_MARGIN) $hold_reference
tighten_output_hold_at 0 $hold_reference
set_propagated_clock [all_clocks]
set_layout_rules
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUST)
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# base under the flight constraints
report_data_slew $build/reports/flight_before_slew.rpt
report_to flight_before.rpt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay min -corner SS -format end -digits 1
    report_checks -path_delay min -corner FF -format end -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
}

set block [ord::get_db_block]
set start [instance_state $block]
set start_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr start_cells }
}

# Registers, macros, partitions and the clock trees are frozen.
set frozen [frozen_cells $block 1]

# slew and hold
remove_fillers
foreach inst $frozen { $inst setDoNotTouch 1 }
global_route -start_incremental
set kept [keep_critical_drivers $::env(FLIGHT_KEEP_SLACK)]
repair_design -slew_margin $::env(FLIGHT_SLEW_MARGIN) -cap_margin 10
foreach inst $kept { $inst setDoNotTouch 0 }
set worst_hold [repair_flight_hold $::env(FLIGHT_HOLD_MARGIN) $::env(FLIGHT_HOLD_SETUP_MARGIN)]
foreach inst $frozen { $inst setDoNotTouch 0 }
set rerouted [route_changes $block $start $build/reports/flight_route_drc.rpt]

# sizing rounds on the extracted wires
# The new buffers and the rerouted hops between the strips are slower than their estimate, so
# setup is won back by sizing alone, after another slew repair for the rerouted wires. Each
# round gains less, and the third resized 8 cells.
for {set round 1} {$round <= $::env(FLIGHT_SIZING_ROUNDS)} {incr round} {
    extract_by_openroad
    report_to flight_sizing_$round.rpt {
        report_worst_slack -max -digits 1
        report_tns -digits 1
        report_check_types -max_slew -violators -digits 1
    }
    set before [instance_state $block]
    foreach inst $frozen { $inst setDoNotTouch 1 }
    global_route -start_incremental
    set kept [keep_critical_drivers $::env(FLIGHT_KEEP_SLACK)]
    repair_design -slew_margin $::env(FLIGHT_SLEW_MARGIN) -cap_margin 10
    foreach inst $kept { $inst setDoNotTouch 0 }
    repair_flight_hold $::env(FLIGHT_HOLD_MARGIN) $::env(FLIGHT_HOLD_SETUP_MARGIN)
    # On the base of 4de69f7 the rounds ended at -0.1 ps on a hop into partition 1's middle
    # slice, whose path holds three hold buffers that sizing leaves; as in the base's setup
    # rounds, a hold buffer on a late path goes where the hold slack through it stays over keep.
    puts "sizing round $round: [remove_surplus_hold_buffers 0 $::env(TOP_HOLD_KEEP)] surplus hold buffers removed"
    repair_timing -setup -setup_margin $::env(FLIGHT_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -skip_last_gasp
    foreach inst $frozen { $inst setDoNotTouch 0 }
    incr rerouted [route_changes $block $before $build/reports/flight_route_sizing_${round}_drc.rpt]
}

# changes against the base
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start $name] master location status
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[$inst getLocation] ne $location} { lappend moved $name }
}
report_to flight_changes.rpt {
    puts "core cells in the base: $start_cells"
    puts [format "worst hold before repair: %.1f ps, margin %s ps" $worst_hold $::env(FLIGHT_HOLD_MARGIN)]
    foreach {kind names} [list added $added resized $resized moved $moved] {
        puts [format "%-8s %5d  %.2f%%" $kind [llength $names] [expr {100.0 * [llength $names] / $start_cells}]]
    }
    puts "nets rerouted: $rerouted"
    foreach {kind names} [list added $added resized $resized moved $moved] {
        foreach name [lsort $names] { puts "$kind $name [[[$block findInst $name] getMaster] getName]" }
    }
}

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

extract_by_openroad
file copy -force $::env(EXTRACT_SPEF) $final/$::env(TOP).spef
# The clock trees are frozen here; their clock pins are read at TT as the base reads them.
typical_clock_pin_slews $::env(TOP_CLOCK_PIN_SLEW) final_clock_pin_slew_TT.txt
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
