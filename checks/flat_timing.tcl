# Setup and hold of one view of the design at one mode and corner

source checks/flat_load.tcl

# Whole view
set no_path 1e20
set figures [dict create]
foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($worst) > $no_path} { stop "no constrained path in $sdc ($side)" }
    dict set figures all $side wns $worst
    dict set figures all $side tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    dict set figures all $side failing [sta::endpoint_violation_count $side]
}

# Figures by part
# In the flat view every endpoint is charged to the copy that holds it, or else to the top, so
# that each part can be set beside its own level timed alone.
if {$view eq "flat"} {
    foreach part [concat top $copies] {
        foreach side {max min} {
            dict set figures $part $side [dict create wns $no_path tns 0.0 failing 0]
        }
    }
    foreach pin [sta::endpoints] {
        set part top
        if {[regexp {^([^/]+)/} [get_full_name $pin] -> head] && $head in $copies} { set part $head }
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {![string is double -strict $slack] || abs($slack) > $no_path} continue
            if {$slack < [dict get $figures $part $side wns]} { dict set figures $part $side wns $slack }
            if {$slack < 0} {
                dict set figures $part $side tns [expr {[dict get $figures $part $side tns] + $slack}]
                dict set figures $part $side failing [expr {[dict get $figures $part $side failing] + 1}]
            }
        }
    }
}

# Figures file
set total_unannotated [tcl::mathop::+ {*}[dict values $unannotated]]
set rows [open $session_dir/figures.tsv w]
dict for {part sides} $figures {
    set row [list $view $mode $corner $part]
    foreach side {max min} {
        set wns [dict get $sides $side wns]
        lappend row [expr {abs($wns) > $no_path ? "-" : [format %.1f $wns]}]
        lappend row [format %.1f [dict get $sides $side tns]] [dict get $sides $side failing]
    }
    lappend row [expr {$part eq "all" ? $total_unannotated : [dict get $unannotated $part]}]
    puts $rows [join $row \t]
}
close $rows

# Reports
set report_options {-endpoint_path_count 1 -digits 1}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    {*}$report_options > $session_dir/setup.rpt
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end {*}$report_options \
    >> $session_dir/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    {*}$report_options > $session_dir/hold.rpt
report_checks -path_delay min -group_path_count 200 -slack_max 0 -format end {*}$report_options \
    >> $session_dir/hold.rpt

# Verdict
# Only the flat view fails on slack. The levels timed alone are there for comparison, and
# sign-off judges their slack.
set faults $annotation_faults
set setup_wns [dict get $figures all max wns]
set hold_wns [dict get $figures all min wns]
if {$view eq "flat"} {
    if {$setup_wns < 0} { lappend faults [format "setup WNS %.1f ps" $setup_wns] }
    if {$hold_wns < 0} { lappend faults [format "hold WNS %.1f ps" $hold_wns] }
}
set summary [format "setup WNS %.1f ps TNS %.1f ps, %d failing; hold WNS %.1f ps TNS %.1f ps, %d failing; %d unannotated" \
    $setup_wns [dict get $figures all max tns] [dict get $figures all max failing] \
    $hold_wns [dict get $figures all min tns] [dict get $figures all min failing] $total_unannotated]
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set line "$verdict $view $mode $corner: [expr {[llength $faults] ? [join $faults {; }] : $summary}]"
set file [open $session_dir/verdict.txt w]
puts $file $line
if {[llength $faults]} { puts $file "  $summary" }
close $file
puts $line
if {[llength $faults]} { exit 1 }
