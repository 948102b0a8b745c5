# Flight ECO of ctm_partition on the routed base: 10 ps of hold uncertainty, 90 ps on data nets

set lib_corners {SS FF}
source flow/partition/setup.tcl
read_db $::env(FLIGHT_BASE)
set ::clock_tree_built 1
read_sdc $::env(FLIGHT_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_layout_rules
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
file mkdir $build/reports

# base under the flight constraints
extract_for_timing $rules
report_data_slew $build/reports/flight_before_slew.rpt
report_to flight_before.rpt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay min -corner SS -format end -digits 1
    report_checks -path_delay min -corner FF -format end -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
}

# start state of every instance
set block [ord::get_db_block]
set start [dict create]
set start_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {[$master getType] eq "CORE"} { incr start_cells }
}

# Registers, macros and the clock tree are frozen. Repair would otherwise size the flops
# that drive the macro inputs, and a resized cell is free to move.
set frozen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { lappend frozen $inst }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend frozen [$iterm getInst] }
    }
}
set frozen [lmap inst [lsort -unique $frozen] { if {[$inst isDoNotTouch]} continue; set inst }]
foreach inst $frozen { $inst setDoNotTouch 1 }

# repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(FLIGHT_SLEW_MARGIN) -cap_margin 10

# Hold is repaired only if an end misses the margin. The repair would also pad the ends that
# meet it narrowly, for coupling that sign-off does not time, and that took half the ECO budget.
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
if {$worst_hold < $::env(FLIGHT_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(FLIGHT_HOLD_MARGIN)
}
foreach inst $frozen { $inst setDoNotTouch 0 }

# Unchanged cells are locked while the new and resized ones are legalized, so that nothing
# else moves. Each goes back to its own status afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location status
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# changes against the base
set added {}
set resized {}
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        lassign [dict get $start $name] master location status
        set changed 0
        if {[[$inst getMaster] getName] ne $master} { lappend resized $name; set changed 1 }
        if {[$inst getLocation] ne $location} { lappend moved $name; set changed 1 }
        if {!$changed} continue
    } else {
        lappend added $name
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
report_to flight_changes.rpt {
    puts "core cells in the base: $start_cells"
    puts [format "worst hold before repair: %.1f ps, margin %s ps" $worst_hold $::env(FLIGHT_HOLD_MARGIN)]
    foreach {kind names} [list added $added resized $resized moved $moved] {
        puts [format "%-8s %5d  %.2f%%" $kind [llength $names] [expr {100.0 * [llength $names] / $start_cells}]]
    }
    puts "nets rerouted: [dict size $touched]"
    foreach {kind names} [list added $added resized $resized moved $moved] {
        foreach name [lsort $names] { puts "$kind $name [[[$block findInst $name] getMaster] getName]" }
    }
}

# ECO route
# The touched nets lose their wires, so that the router lays them anew from the new guides.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
detailed_route -output_drc $build/reports/flight_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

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
