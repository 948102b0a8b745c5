# Utilization of one checkpoint, against a target (a fraction) where one is given

set database $::env(UTIL_DB)
set target $::env(UTIL_TARGET)
if {$target ne ""} { set target [expr {100.0 * $target}] }
set report_file $::env(UTIL_REPORT)

# The floorplan rounds the core up to whole sites and to pairs of rows, which takes up to
# about 0.3 point off a 63% partition. We hold the starting figure to the target +/- the
# tolerance (1 point by default). A larger gap means the macro row set the width, or the
# floorplan counted other cells than the ones counted here.
set tolerance $::env(UTIL_TOLERANCE)

set report [open $report_file w]
if {![file exists $database]} {
    puts $report "FAIL utilization: database $database is missing"
    close $report
    exit 1
}
read_db $database

# areas, physical cells left out
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        set physical_area [expr {$physical_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

puts $report "database $database"
puts $report [format "standard cells %d, %.1f um2" $cells $cell_area]
puts $report [format "macros %.1f um2" $macro_area]
puts $report [format "taps, fillers and decaps %.1f um2 (not counted)" $physical_area]
puts $report [format "core %.1f um2" $core_area]
if {$cells == 0 || $core_area <= 0} {
    puts $report "FAIL utilization: no standard cells or no core in $database"
    close $report
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set status 0
if {$target eq ""} {
    puts $report [format "utilization %.1f%% (reported only)" $utilization]
} else {
    puts $report [format "utilization %.1f%%, target %.1f%% +/- %.1f" $utilization $target $tolerance]
    if {abs($utilization - $target) > $tolerance} {
        puts $report [format "FAIL utilization %.1f%% is more than %.1f point from %.1f%%" $utilization $tolerance $target]
        set status 1
    } else {
        puts $report "PASS utilization"
    }
}
close $report
exit $status
