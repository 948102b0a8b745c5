# oilbird_ctm placement, scan stitching and repair before the clock tree

source flow/top/setup.tcl
load_stage 4_taps
read_sdc $::env(TOP_SDC)
set_layout_rules

set block [ord::get_db_block]
set density $::env(TOP_DENSITY)
set start [clock seconds]

free_scan_enable

# Port buffers
buffer_ports

# First placement
global_placement -density $density -pad_left 1 -pad_right 1
set seconds(first_placement) [expr {[clock seconds] - $start}]

# Scan chains
source flow/top/scan_stitch.tcl

# Timing-driven placement
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
set seconds(global_placement) [expr {[clock seconds] - $start}]

# Electrical repair
# Data slew is repaired to 85 ps (120 ps less 29 %), so that the flight ECO can tighten it to
# 90 ps with few added cells.
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
set tie_pins {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TIELO* $name]} { dict set tie_pins $name/L 1 }
    if {[string match TIEHI* $name]} { dict set tie_pins $name/H 1 }
}
foreach tie_pin [dict keys $tie_pins] {
    repair_tie_fanout -separation 2 $tie_pin
}
detailed_placement
set seconds(repair_design) [expr {[clock seconds] - $start}]

# Timing repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
optimize_mirroring
set seconds(repair_timing) [expr {[clock seconds] - $start}]

# Final electrical repair
# The placement improvement above moves cells after the timing repair and leaves some hundred
# slew faults, so slew is repaired once more.
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
detailed_placement
check_placement -verbose
set seconds(final_repair) [expr {[clock seconds] - $start}]

# Reports
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
report_design_area > $reports/5_place_area.rpt

set summary [open $reports/5_place_summary.txt w]
set electrical [open $reports/5_place_electrical.rpt]
puts $summary "electrical faults (slew, capacitance, fanout): [regexp -all {VIOLATED} [read $electrical]]"
close $electrical

# Slack per clock
foreach clock {clk_core clk_ingest} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path_end slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $summary [format "%-11s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}

# Cells
set own 0
set own_area 0.0
set buffers 0
set taps 0
set flops 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    incr own
    set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match BUF* $name] || [string match INV* $name]} { incr buffers }
    if {[string match *DFF* $name] || [string match SDF* $name]} { incr flops }
}
puts $summary [format "cells %d (area %.0f um2), of which %d buffers and inverters, %d flops, and %d taps beside" $own $own_area $buffers $flops $taps]

# Utilization by region
# Row area counts only rows left after the partitions and regfiles cut them.
set parts_box {}
foreach part {0 1 2 3} {
    set box [[$block findInst u_part$part] getBBox]
    lappend parts_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set west [tcl::mathfunc::min {*}[lmap box $parts_box { lindex $box 0 }]]
set south [tcl::mathfunc::min {*}[lmap box $parts_box { lindex $box 1 }]]
set east [tcl::mathfunc::max {*}[lmap box $parts_box { lindex $box 2 }]]
set north [tcl::mathfunc::max {*}[lmap box $parts_box { lindex $box 3 }]]
set die [$block getDieArea]
set regions [list \
    north_strip [list [$die xMin] $north [$die xMax] [$die yMax]] \
    south_strip [list [$die xMin] [$die yMin] [$die xMax] $south] \
    east_column [list $east $south [$die xMax] $north] \
    west_column [list [$die xMin] $south $west $north] \
    channels [list $west $south $east $north]]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

dict for {region box} $regions {
    set row_area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[inside [$row_box xMin] [$row_box yMin] $box]} {
            set row_area [expr {$row_area + double([$row_box dx]) * [$row_box dy]}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        if {[inside $x $y $box]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set share [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    puts $summary [format "%-12s rows %8.0f um2  cells %8.0f um2  utilization %5.1f %%" $region \
        [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $share]
}

foreach step {first_placement global_placement repair_design repair_timing final_repair} {
    puts $summary "time to end of $step: $seconds($step) s"
}
close $summary
puts [read [open $reports/5_place_summary.txt]]

save_stage 5_place
