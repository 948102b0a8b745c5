# Area of the hold buffers of one level against its cell area

set database $::env(HOLD_DB)
set patterns $::env(HOLD_PATTERNS)
set limit $::env(HOLD_LIMIT)
set report_file $::env(HOLD_REPORT)

set report [open $report_file w]
if {![file exists $database]} {
    puts $report "FAIL hold buffers: database $database is missing"
    close $report
    exit 1
}
if {[llength $patterns] == 0} {
    puts $report "FAIL hold buffers: no instance name pattern given"
    close $report
    exit 1
}
read_db $database

# A hold buffer is named by the repair (hold<N>) or is a delay cell (HB*) wherever it stands.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set by_name 0
set by_master 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $master_name] || [string match FILLER* $master_name]
        || [string match DECAP* $master_name]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set named 0
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { set named 1 }
    }
    if {$named} {
        incr by_name
    } elseif {[string match HB* $master_name]} {
        incr by_master
    } else {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
}

puts $report "database $database"
puts $report [format "standard cells %d, %.1f um2 (taps, fillers, decaps and macros left out)" $cells $cell_area]
puts $report "hold buffers by name ($patterns) $by_name, other delay cells (HB*) $by_master"
if {$cells == 0} {
    puts $report "FAIL hold buffers: no standard cells in $database"
    close $report
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts $report [format "hold buffers %d, %.1f um2, %.2f%% of cell area, limit under %s%%" \
    [expr {$by_name + $by_master}] $hold_area $share $limit]
set status 0
if {$share >= $limit} {
    puts $report [format "FAIL hold buffers take %.2f%% of cell area, not under %s%%" $share $limit]
    set status 1
} else {
    puts $report "PASS hold buffers"
}
close $report
exit $status
