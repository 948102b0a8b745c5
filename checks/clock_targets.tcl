# Insertion delay, skew and clock slew of the flat design at one mode and corner

source checks/flat_load.tcl

set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_partition_max $::env(CLOCK_SKEW_PARTITION_MAX)
set skew_levels_max $::env(CLOCK_SKEW_LEVELS_MAX)
set macro_lead_max $::env(CLOCK_MACRO_LEAD_MAX)
set slew_max $::env(CLOCK_SLEW_MAX)

# Clock network
# The timer's clock nets run from each clock's port through buffers, inverters and clock gates
# to the pins that pass the clock on no further. A load on them is a sink unless its cell drives
# a clock net itself.
set network [dict create]
set drives_clock [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set network $name [dict create]
    foreach db_net [sta::find_clk_nets $clock] {
        set net [sta::db_net_to_sta $db_net]
        foreach pin [concat [sta::net_driver_pins $net] [sta::net_load_pins $net]] {
            dict set network $name [get_full_name $pin] $pin
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                dict set drives_clock [get_full_name [$pin instance]] 1
            }
        }
    }
}

# Reading the insertion delay
# Clocks are propagated, so the arrival at a pin is the delay through the extracted tree from the
# clock's port, with the SDC's derates and without CRPR. The registers and macros here take the
# rising edge, so we read the rise arrival at the clock pin; a falling-edge register would get its
# fall arrival less the half period. The insertion delay is the late (max) arrival, and that is
# what the limit holds. The skews also compare late arrivals, so that they show the imbalance of
# the tree and not the spread between the early and late derates. The early arrival of the
# fastest sink is printed for reference, and report_clock_skew in clock.rpt gives the skew
# between launch and capture with uncertainty and CRPR.
set sinks [dict create]
set figures {}
set faults $annotation_faults

proc figure {clock name value limit where} {
    set verdict ok
    if {$limit ne "-" && $value > $limit} { set verdict over }
    set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
    lappend ::figures [list $::mode $::corner $clock $name $shown $limit $where $verdict]
    if {$verdict eq "over"} {
        lappend ::faults [format "%s %s %.1f ps, limit %s ps, at %s" $clock $name $value $limit $where]
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [$clock sources] 0]
    set source_latency [expr {[get_property $source arrival_max_rise] - [sta::time_sta_ui [$clock time rise]]}]
    set falling [dict create]
    foreach pin [all_registers -fall_clock $clock -clock_pins] { dict set falling [get_full_name $pin] 1 }

    # Sinks
    set registers {}
    set macros {}
    set others {}
    dict for {pin_name pin} [dict get $network $name] {
        if {![$pin is_load] || [$pin is_top_level_port]} continue
        set instance [$pin instance]
        if {[dict exists $drives_clock [get_full_name $instance]]} continue
        set edge [expr {[dict exists $falling $pin_name] ? "fall" : "rise"}]
        set edge_time [sta::time_sta_ui [$clock time $edge]]
        set late [expr {[get_property $pin arrival_max_$edge] - $edge_time - $source_latency}]
        set early [expr {[get_property $pin arrival_min_$edge] - $edge_time - $source_latency}]
        set group top
        if {[regexp {^([^/]+)/} $pin_name -> head] && $head in $copies} { set group $head }
        set sink [list $pin_name $late $early $group]
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
            lappend macros $sink
        } elseif {[get_property $pin is_register_clock]} {
            lappend registers $sink
        } else {
            lappend others $sink
        }
    }
    if {![llength $registers]} { stop "$name reaches no register" }
    dict set sinks $name [dict create registers $registers macros $macros others $others]

    # Insertion
    set all_sinks [concat $registers $macros]
    set slowest [lindex [lsort -real -decreasing -index 1 $all_sinks] 0]
    set fastest [lindex [lsort -real -index 2 $all_sinks] 0]
    figure $name insertion [lindex $slowest 1] $insertion_max [lindex $slowest 0]
    figure $name insertion_earliest [lindex $fastest 2] - [lindex $fastest 0]

    # Skew by group
    # The partition limit applies within each copy. The top's own registers have no limit of
    # their own, and the bound across levels covers them.
    set groups [dict create]
    foreach sink $registers { dict lappend groups [lindex $sink 3] $sink }
    set windows [dict create]
    dict for {group members} $groups {
        set ordered [lsort -real -index 1 $members]
        set first [lindex $ordered 0]
        set last [lindex $ordered end]
        set spread [expr {[lindex $last 1] - [lindex $first 1]}]
        set limit [expr {$group eq "top" ? "-" : $skew_partition_max}]
        figure $name skew_$group $spread $limit "[lindex $last 0] against [lindex $first 0]"
        dict set windows $group [list [lindex $first 1] [expr {$group eq "top" ? $skew_levels_max : $skew_partition_max}]]
    }

    # Skew across levels
    # For clk_ingest every register is at the top, so this is the skew of its one tree. It is held
    # to the bound across levels because no tighter limit names it.
    set ordered [lsort -real -index 1 $registers]
    figure $name skew_levels [expr {[lindex $ordered end 1] - [lindex $ordered 0 1]}] $skew_levels_max \
        "[lindex $ordered end 0] against [lindex $ordered 0 0]"

    # Macros
    # A macro may be clocked early by up to the macro lead limit before the earliest register of
    # its copy, and no later than the copy's skew limit after that register.
    set offsets [dict create]
    foreach sink $macros {
        set group [lindex $sink 3]
        if {![dict exists $windows $group]} continue
        lassign [dict get $windows $group] earliest limit
        dict lappend offsets $group [list [lindex $sink 0] [expr {[lindex $sink 1] - $earliest}] $limit]
    }
    dict for {group members} $offsets {
        set ordered [lsort -real -index 1 $members]
        lassign [lindex $ordered 0] first_pin first_offset
        lassign [lindex $ordered end] last_pin last_offset limit
        figure $name macro_lead_$group [expr {-$first_offset}] $macro_lead_max $first_pin
        figure $name macro_lag_$group $last_offset $limit $last_pin
    }

    # Slew
    # Every pin of the tree counts: the port, each buffer, inverter and gate on both sides, and
    # the sinks.
    set worst_slew -1
    set worst_slew_pin ""
    dict for {pin_name pin} [dict get $network $name] {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin $pin_name
            }
        }
    }
    figure $name slew $worst_slew $slew_max $worst_slew_pin

    figure $name sinks_registers [llength $registers] - ""
    figure $name sinks_macros [llength $macros] - ""
    figure $name sinks_others [llength $others] - [lindex $others 0 0]
    figure $name network_pins [dict size [dict get $network $name]] - ""
}

# Figures file
set rows [open $session_dir/figures.tsv w]
foreach row $figures { puts $rows [join $row \t] }
close $rows

# Reports
set report [open $session_dir/clock.rpt w]
puts $report "clock\tfigure\tps\tlimit\twhere\tverdict"
foreach row $figures { puts $report [join [lrange $row 2 end] \t] }
dict for {name groups} $sinks {
    puts $report "\n$name: slowest sinks (late arrival, ps)"
    foreach sink [lrange [lsort -real -decreasing -index 1 [concat [dict get $groups registers] [dict get $groups macros]]] 0 9] {
        puts $report [format "  %8.1f  %s" [lindex $sink 1] [lindex $sink 0]]
    }
}
close $report
report_clock_latency -digits 1 >> $session_dir/clock.rpt
report_clock_skew -setup -digits 1 >> $session_dir/clock.rpt
report_clock_skew -hold -digits 1 >> $session_dir/clock.rpt

# Verdict
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set line "$verdict clock targets $mode $corner: [expr {[llength $faults] ? [join $faults {; }] : "all within limits"}]"
set file [open $session_dir/verdict.txt w]
puts $file $line
close $file
puts $line
if {[llength $faults]} { exit 1 }
