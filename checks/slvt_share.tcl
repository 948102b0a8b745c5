# Share of SLVT cells among the standard cells of one level

set database $::env(SLVT_DB)
set limit $::env(SLVT_LIMIT)
set report_file $::env(SLVT_REPORT)

set report [open $report_file w]
if {![file exists $database]} {
    puts $report "FAIL SLVT share: database $database is missing"
    close $report
    exit 1
}
read_db $database

# counts, physical-only cells and macros left out
set block [ord::get_db_block]
set cells 0
set slvt 0
set lvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
        || [string match DECAP* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {[string match *_L $name]} {
        incr lvt
    }
}

puts $report "database $database"
if {$cells == 0} {
    puts $report "FAIL SLVT share: no standard cells in $database"
    close $report
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts $report [format "standard cells %d: SLVT %d, LVT %d, RVT %d" $cells $slvt $lvt [expr {$cells - $slvt - $lvt}]]
puts $report [format "SLVT share %.2f%%, limit %s%%" $share $limit]
set status 0
if {$share > $limit} {
    puts $report [format "FAIL SLVT share %.2f%% is over %s%%" $share $limit]
    set status 1
} else {
    puts $report "PASS SLVT share"
}
close $report
exit $status
