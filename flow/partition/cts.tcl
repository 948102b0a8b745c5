# Clock tree of ctm_partition

set lib_corners {SS FF}
source flow/partition/setup.tcl
load_stage 5_place
read_sdc $::env(PART_SDC)
free_scan_enable
set_layout_rules
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# The tree builder would give the macros a short tree of their own, about 200 ps ahead of
# the registers, which costs the write path that much setup. Their clock pins are taken off
# before the tree is built. Each macro then gets a leaf buffer of its own beside its clock
# pin, fed from the net that feeds the nearest register leaf, so that it is clocked with
# the registers around it and its leaf keeps its slew.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend macro_clock_pins $pin
}

build_clock_trees $::env(PART_CLOCK_SLEW) $::env(PART_CLOCK_SKEW) -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -apply_ndr root_only

set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaf_drivers [$net getName] [$iterm getInst] }
    }
}
set db [ord::get_db]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_R]
set halo [expr {round($::env(PART_HALO) * [$block getDefUnits])}]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach pin $macro_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {net_name driver} $leaf_drivers {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [[$pin getInst] getBBox]
    if {[$box xMin] <= [$macro_box xMin] + $halo} {
        set bx [expr {[$macro_box xMin] - 2 * $halo - [$leaf_master getWidth]}]
    } else {
        set bx [expr {[$macro_box xMax] + 2 * $halo}]
    }
    set by [expr {[$core_box yMin] + (($y - [$core_box yMin]) / $row_height) * $row_height}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    puts "[[$pin getInst] getName] clocked by clkbuf_macro_$index, fed like [$best getName]"
    incr index
}
global_connect

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_to cts_clock_before_repair.rpt {
    report_clock_skew -digits 1
    report_clock_latency -digits 1
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -slew_margin $::env(PART_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(PART_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_to cts_clock.rpt {
    report_clock_skew -digits 1
    report_clock_latency -digits 1
    report_check_types -max_slew -violators -digits 1
}
report_to cts_setup.rpt { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 }
report_to cts_hold.rpt {
    report_checks -path_delay min -group_path_count 10 -corner FF -digits 1
    report_checks -path_delay min -group_path_count 10 -corner SS -digits 1
}
report_to cts_summary.rpt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay min -corner SS -format end -digits 1
    report_checks -path_delay min -corner FF -format end -digits 1
    report_design_area
}

save_stage 6_cts
