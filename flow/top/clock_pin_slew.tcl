# Clock-pin slew of a top DEF at the typical corner, the corner at which sign-off reads it, in a
# session of that corner alone, on the parasitics of flow/top/extract.tcl.
# In: EXTRACT_DEF, EXTRACT_SPEF, TOP_SDC, CLOCK_PIN_SLEW_BOUND (ps) and CLOCK_PIN_SLEW_OUT.
# Out: a line "pins N unread M worst W PIN" and a line "over PIN SLEW" for each clock pin of a
# register, clock gate or partition whose slew exceeds the bound.

set ::env(CORNER) TT
source flow/top/setup.tcl
read_def $::env(EXTRACT_DEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EXTRACT_SPEF)

set bound $::env(CLOCK_PIN_SLEW_BOUND)
set count 0
set unread {}
set over {}
set worst 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {!([$master isSequential] || [$master isBlock])} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { lappend unread $name; continue }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { lappend unread $name; continue }
        incr count
        if {$slew > $worst} { set worst $slew; set worst_pin $name }
        if {$slew > $bound} { lappend over $name $slew }
    }
}
set file [open $::env(CLOCK_PIN_SLEW_OUT) w]
puts $file [format "pins %d unread %d worst %.1f %s" $count [llength $unread] $worst $worst_pin]
foreach name [lrange $unread 0 19] { puts $file "unread $name" }
foreach {name slew} [lsort -real -decreasing -stride 2 -index 1 $over] {
    puts $file [format "over %s %.1f" $name $slew]
}
close $file
