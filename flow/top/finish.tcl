# Timing repair on extracted wires, fill, and the final views of oilbird_ctm

set lib_corners {SS FF}
source flow/top/setup.tcl
load_stage 8_route
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable
tighten_ingest_hold $::env(TOP_INGEST_HOLD_MARGIN)
tighten_output_hold $::env(TOP_OUTPUT_HOLD_MARGIN)
# The scan inputs of the ingest clock's two chains take the same margin: sign-off read the hold
# of the first of them 2.5 ps short at FF on a layout whose flow met it.
set_input_delay {*}[at_mean_arrival clk_ingest] -min [expr {-$::env(TOP_INGEST_HOLD_MARGIN)}] \
    [get_ports {scan_in[67] scan_in[68]}]
# The core clock's scan inputs of the top's own chains too: flat timing, whose mean clock arrival
# counts the partitions' registers, read the hold of scan_in[49] and scan_in[52] 5 ps short at
# FF on a layout whose flow met it with 1 ps to spare.
set top_scan_in {}
for {set chain 48} {$chain < 67} {incr chain} { lappend top_scan_in [get_ports "scan_in\[$chain\]"] }
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(TOP_INGEST_HOLD_MARGIN)}] $top_scan_in
set_propagated_clock [all_clocks]
set_layout_rules
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# A few long branches of the trees break the 90 ps clock slew limit once routed.
even_routed_clock_trees $::env(TOP_CLOCK_SLEW) $rules

# Clock insertion and port registers
# The flow reads their clock about 10 ps earlier against the mean than sign-off does (51 against
# 41 ps for u_status.last_grant[1] on nearly the same layout), so the bound is 30 ps here against
# sign-off's 35.45 ps for early port registers. A BUFx2 adds about 20 ps at SS.
source flow/top/eco_steps.tcl
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUST)
set block [ord::get_db_block]
extract_by_openroad
set before [instance_state $block]
global_route -start_incremental
# Insertion delay first, from the routed tree's arrivals; then the port registers.
# The middle slices' delay buffers change here whatever their setup slack, for the setup rounds
# to repair, and again in the last block where their registers keep the slack.
set delayed [speed_up_slow_regions $::env(TOP_INSERTION_BOUND)]
set delayed [concat $delayed [speed_up_slow_clock_paths $::env(TOP_INSERTION_BOUND) $::env(TOP_BRANCH_SLEW)]]
set delayed [concat $delayed [speed_up_slow_skew_buffers $::env(TOP_INSERTION_BOUND) {}]]
set delayed [concat $delayed [delay_early_port_registers $::env(TOP_PORT_SKEW_BOUND) BUFx2_ASAP7_75t_R]]
set delayed [concat $delayed [advance_late_port_registers $::env(TOP_PORT_SKEW_BOUND)]]
foreach inst [$block getInsts] {
    if {![string match clk_port_delay* [$inst getName]]} continue
    [[$inst findITerm Y] getNet] setSigType CLOCK
    $inst setDoNotTouch 1
}
if {[llength $delayed] > 0} {
    route_changes $block $before $build/reports/port_delay_drc.rpt
} else {
    global_route -end_incremental
}
puts "insertion and port skew: [llength $delayed] delay stages, clock gates and buffers swapped, registers delayed or advanced"

# A narrow miss is worth every round: the repair then also shortens late nets that go round
# and moves the clocks of late registers.
repair_routed_design $::env(TOP_HOLD_MARGIN) $::env(TOP_SLEW_MARGIN) $rules {} all_gains

# Setup rounds on sign-off's parasitics
# The routed repair times on the layout tool's own extraction, which read 23 ps more setup
# slack than sign-off on the hops, the parsers' slices and the link clock gates' enables. Each
# round times on OpenROAD's extraction, sizes and buffers the late paths with partitions,
# regfiles and clock trees left as they are, and routes the changed nets anew.
set frozen [frozen_cells $block 0]
# Sizing down in these rounds left data nets over the slew limit (192 ps at a scan input), and a
# slew repair in each round took the total negative slack from -0.7 to -2.8 ns, so the rounds
# size up only, and the drivers of any data net left over its limit are sized up once they end.
for {set round 1} {$round <= $::env(TOP_SETUP_ROUNDS)} {incr round} {
    extract_by_openroad
    report_to setup_round_$round.rpt {
        report_worst_slack -max -digits 1
        report_tns -digits 1
        report_check_types -max_slew -violators -digits 1
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
    if {$worst >= 0} break
    set before [instance_state $block]
    foreach inst $frozen { $inst setDoNotTouch 1 }
    global_route -start_incremental
    puts "setup round $round: [remove_surplus_hold_buffers 0 $::env(TOP_HOLD_KEEP)] surplus hold buffers removed"
    puts "setup round $round: [speed_up_registers] registers swapped to SLVT"
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down
    repair_hold_misses $::env(TOP_HOLD_MARGIN)
    foreach inst $frozen { $inst setDoNotTouch 0 }
    route_changes $block $before $build/reports/setup_round_${round}_drc.rpt
}
extract_by_openroad
set before [instance_state $block]
global_route -start_incremental
# A second pass splits the nets that stay over with their driver already the largest.
set resized [concat [upsize_slew_drivers] [upsize_slew_drivers]]
puts "slew repair: [llength $resized] drivers resized or nets split"
if {[llength $resized] > 0} {
    route_changes $block $before $build/reports/setup_slew_drc.rpt
} else {
    global_route -end_incremental
}

# Last block: port budgets and slow clock pins
# Each session of the flow, of flat timing and of sign-off picks its own reference register for
# the port budgets (flow/top/eco_steps.tcl), so the output ports are repaired here from the
# register that sign-off's session of each corner picks, against budgets tightened by a margin.
# The output ports' hold is repaired there too, for the flight ECO, which reads it from the same
# register (flow/top/eco_flight.tcl).
# The same block buffers input ports that reach logic bare, splits clock wires that leave a
# register's clock pin too slow, and speeds up
# the middle slices' delay buffers whose registers are still clocked too late. It comes last,
# so that every step before it repeats exactly from the routed database.
extract_by_openroad
set setup_reference [reference_at clk_core SS]
set hold_reference [reference_at clk_core FF]
tighten_output_setup $::env(TOP_OUTPUT_SETUP_MARGIN) $setup_reference
tighten_ready_setup $::env(TOP_OUTPUT_SETUP_MARGIN) $setup_reference
tighten_ready_hold $::env(TOP_READY_HOLD_MARGIN) $hold_reference
tighten_output_hold_at $::env(TOP_OUTPUT_HOLD_MARGIN) $hold_reference
report_to last_block_before.rpt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 20 -format end -digits 1
    report_checks -path_delay min -corner FF -group_path_count 20 -format end -digits 1
}
set before [instance_state $block]
global_route -start_incremental
set split [split_slow_clock_sinks $::env(TOP_CLOCK_PIN_SLEW) BUFx4_ASAP7_75t_SL clock_pin_slew_last_block.txt]
set ported [buffer_bare_input_ports BUFx2_ASAP7_75t_R]
puts "last block: [llength $split] clock wires split, [llength $ported] input ports buffered"
puts "last block: [llength [speed_up_slow_skew_buffers $::env(TOP_INSERTION_BOUND) $::env(TOP_INSERTION_KEEP)]] middle slice delay buffers changed"
foreach inst $frozen { $inst setDoNotTouch 1 }
puts "last block: [remove_surplus_hold_buffers 0 $::env(TOP_HOLD_KEEP)] surplus hold buffers removed"
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down
repair_hold_misses $::env(TOP_HOLD_MARGIN)
foreach inst $frozen { $inst setDoNotTouch 0 }
puts "last block: [route_changes $block $before $build/reports/last_block_drc.rpt] nets routed anew"
extract_by_openroad
# The block's own changes can move a clock pin over the bound again: those get a split of their
# own, on a second extraction.
set before [instance_state $block]
global_route -start_incremental
set split [split_slow_clock_sinks $::env(TOP_CLOCK_PIN_SLEW) BUFx4_ASAP7_75t_SL clock_pin_slew_after_block.txt]
if {[llength $split] > 0} {
    puts "clock pins after the last block: [llength $split] clock wires split, [route_changes $block $before $build/reports/clock_pin_drc.rpt] nets routed anew"
    extract_by_openroad
} else {
    global_route -end_incremental
}
report_to last_block_after.rpt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 20 -format end -digits 1
    report_checks -path_delay min -corner FF -group_path_count 20 -format end -digits 1
    report_check_types -max_slew -violators -digits 1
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
