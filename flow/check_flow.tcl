# Flow gate on one level's last checkpoint

set design $::env(GATE_DESIGN)
set checkpoint $::env(GATE_CHECKPOINT)
set report_file $::env(GATE_REPORT)

# Setup is timed at SS, hold and removal at SS and FF, whatever the caller's CORNER says.
# Flight levels give their own key prefix, so that their findings are listed apart.
set lib_corners {SS FF}
set key_prefix $design
if {[info exists ::env(GATE_KEY)]} { set key_prefix $::env(GATE_KEY) }

# A listed slack may be this much worse than its row before the gate fails.
set tolerance_ps 3.0

foreach file [list $checkpoint $::env(GATE_SDC_FUNC) $::env(GATE_SDC_SHIFT)] {
    if {![file exists $file]} {
        puts "gate: $file is missing"
        exit 1
    }
}

source flow/$::env(GATE_LEVEL)/setup.tcl
read_db $checkpoint
source $platform/setRC.tcl

set block [ord::get_db_block]
set findings [dict create]
set broken {}

# A finding fails the gate unless signoff/pending lists its key. A broken check fails it always.
proc finding {key figure} {
    dict set ::findings $key $figure
}

proc broken {text} {
    lappend ::broken $text
}

proc mode_key {mode name} {
    if {$mode eq "func"} { return "${::key_prefix}_$name" }
    return "${::key_prefix}_${mode}_$name"
}

# Routing state
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set clock_tree [expr {$routed || $::env(GATE_CLOCK_TREE)}]

# Behind a built tree the port budgets count from the registers' mean clock arrival, which
# the constraints take only when they are told that the tree is there.
if {$clock_tree} { set ::clock_tree_built 1 }

# Constraints
# Each mode is read once a corner, as a timing mode of its own with one scene, so that the
# port budgets, which start from the registers' mean clock arrival, are worked out at that
# corner. Each scene takes its corner's library files. The macros' typical views carry no
# corner in their names and serve both. Files, not library names, pick the views, because the
# partition's views of both corners share one library name.
# Errors stop a read. Every get_* that matches nothing and every constraint left with an empty
# list prints a warning, and those warnings are counted as unmatched constraints. Other
# warnings are findings of their own.
set ::sta_continue_on_error 0
set corner_files [dict create slow {} fast {}]
foreach library [get_libs *] {
    set file [get_property $library filename]
    set name [file tail $file]
    if {![regexp {_FF[_.]} $name]} { dict lappend corner_files slow $file }
    if {![regexp {_SS[_.]} $name]} { dict lappend corner_files fast $file }
}
set corner_files [dict map {speed files} $corner_files { lsort -unique $files }]
set modes {}
set passed_arcs [dict create]
foreach mode {func shift} {
    set sdc $::env(GATE_SDC_[string toupper $mode])
    set read 1
    foreach speed {slow fast} {
        set_mode ${mode}_$speed
        define_scene ${mode}_$speed -mode ${mode}_$speed -liberty [dict get $corner_files $speed]
        if {[catch { with_output_to_variable text { read_sdc $sdc } } error]} {
            broken "$mode constraints ($sdc) at $speed corner stop at an error: $error"
            set read 0
            continue
        }
        if {$clock_tree} { set_propagated_clock [all_clocks] }
        set unmatched {}
        set warnings {}
        foreach line [split $text "\n"] {
            if {[regexp {not found\.?$|does nothing|there is no } $line]} {
                lappend unmatched [string trim $line]
            } elseif {[string match *STA-3793* $line]} {
                # Tied partition pins are told by the first timing update, which the port
                # budgets of the constraints start; it is no fault of the constraints.
                continue
            } elseif {[regexp {STA-1122\] (\S+ \S+ to [^:[:space:]]+)} $line -> arc]} {
                # The kit's FF views of some XOR2 and XNOR2 cells give the A to Y arc under
                # other timing groups than the SS views that the netlist links, so the fast
                # scene passes those arcs by. No fault of the constraints, but hold through
                # them goes untimed here, so the report names them.
                dict set passed_arcs $arc 1
                continue
            } elseif {[regexp -nocase {^\[?(warning|error)} $line]} {
                lappend warnings [string trim $line]
            }
        }
        if {[llength $unmatched]} {
            finding [mode_key $mode unmatched] "[llength $unmatched] unmatched in $sdc, first: [lindex $unmatched 0]"
        }
        if {[llength $warnings]} {
            finding [mode_key $mode sdc_warning] "[llength $warnings] warnings in $sdc, first: [lindex $warnings 0]"
        }
    }
    if {$read} { lappend modes $mode }
}

# Parasitics
# A level whose finish stage extracts its wires for its own repairs hands the gate that SPEF
# (GATE_SPEF). On the top's hops between the strips the extraction in this session read setup
# 21.5 ps short of that SPEF, which sign-off's own extraction agrees with to 0.3 ps. Note that
# the constraints are read before the parasitics, so the port budgets count from a register
# picked on arrivals without wires, which need not be the register that sign-off picks.
# Should extraction fail, the slack below rests on placement estimates and the gate fails.
set extracted 0
if {$routed && [info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    if {![file exists $::env(GATE_SPEF)]} {
        broken "$::env(GATE_SPEF) is missing, slack is from placement estimates"
    } elseif {[catch { read_spef $::env(GATE_SPEF) } error]} {
        broken "reading $::env(GATE_SPEF) failed ($error), slack is from placement estimates"
    } else {
        set extracted 1
    }
} elseif {$routed} {
    if {[catch { extract_for_timing $platform/rcx_patterns.rules } error]} {
        broken "extraction failed ($error), slack is from placement estimates"
    } else {
        set extracted 1
    }
}
if {!$extracted} { estimate_parasitics -placement }

# Constraint gaps
# check_setup runs one check at a time, so that each count belongs to one key whatever the
# wording of its message.
set setup_checks {
    unconstrained_endpoints unconstrained
    no_clock unclocked
    loops loops
    generated_clocks generated_clocks
    multiple_clock multiple_clocks
    no_input_delay no_input_delay
    no_output_delay no_output_delay
}
foreach mode $modes {
    set_mode ${mode}_slow
    if {[llength [all_clocks]] == 0} { finding [mode_key $mode no_clock] "no clock is defined" }
    foreach {option name} $setup_checks {
        with_output_to_variable text { check_setup -verbose -$option }
        set count 0
        set objects {}
        foreach line [split $text "\n"] {
            if {[string trim $line] eq ""} continue
            # the timer's own notes, such as the estimator's on closed layers, are no findings
            if {[regexp {^\[INFO [A-Z]+-\d+\]} $line]} continue
            if {[regexp {There (?:is|are) (\d+) } $line -> number]} {
                incr count $number
            } elseif {[regexp {^\s} $line]} {
                lappend objects [string trim $line]
            } else {
                broken "check_setup -$option in $mode printed a line that the gate does not read: $line"
            }
        }
        if {$count} { finding [mode_key $mode $name] "$count ([join [lrange $objects 0 2] {, }][expr {[llength $objects] > 3 ? ", ..." : ""}])" }
    }
}

# Setup slack
# Every path group is judged, the clocks and also max-delay, recovery and gating checks.
set slack_report {}
foreach mode $modes {
    set_mode ${mode}_slow
    set scene ${mode}_slow
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set worst_path [find_timing_paths -path_delay max -scenes $scene -path_group [list $group] -group_path_count 1]
        if {![llength $worst_path]} continue
        set worst [get_property [lindex $worst_path 0] slack]
        set endpoint [get_full_name [get_property [lindex $worst_path 0] endpoint]]
        lappend slack_report [format "  %-6s %-14s %10.1f ps  %s" $mode $group $worst $endpoint]
        if {$worst >= 0} continue
        set total 0.0
        set failing 0
        foreach path_end [find_timing_paths -path_delay max -scenes $scene -path_group [list $group] \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path_end slack]}]
            incr failing
        }
        finding [mode_key $mode setup_[string map {" " _} $group]] \
            [format "WNS %.1f ps, TNS %.1f ps, %d endpoints, worst at %s" $worst $total $failing $endpoint]
    }
}

# Hold and removal slack
# Min paths of every group, at both corners, with the hold uncertainty of the level's SDC.
set hold_report {}
foreach mode $modes {
    foreach speed {slow fast} {
        set_mode ${mode}_$speed
        set scene ${mode}_$speed
        set corner [dict get {slow SS fast FF} $speed]
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} continue
            set worst_path [find_timing_paths -path_delay min -scenes $scene -path_group [list $group] -group_path_count 1]
            if {![llength $worst_path]} continue
            set worst [get_property [lindex $worst_path 0] slack]
            set endpoint [get_full_name [get_property [lindex $worst_path 0] endpoint]]
            lappend hold_report [format "  %-6s %-2s %-14s %10.1f ps  %s" $mode $corner $group $worst $endpoint]
            if {$worst >= 0} continue
            set total 0.0
            set failing 0
            foreach path_end [find_timing_paths -path_delay min -scenes $scene -path_group [list $group] \
                                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [get_property $path_end slack]}]
                incr failing
            }
            finding [mode_key $mode hold_[string map {" " _} $group]_[string tolower $corner]] \
                [format "WNS %.1f ps, TNS %.1f ps, %d endpoints, worst at %s" $worst $total $failing $endpoint]
        }
    }
}

# Placement
set placement_file [file rootname $report_file]_placement.rpt
file delete $placement_file
if {[catch { check_placement -verbose -report_file_name $placement_file } error]} {
    set faults "?"
    if {[file exists $placement_file]} {
        set stream [open $placement_file]
        set faults [regexp -all -line {^\s*\S} [read $stream]]
        close $stream
    }
    finding ${key_prefix}_placement "check_placement failed ($error), $faults lines in $placement_file"
}

# Macros: placed, inside the die and clear of each other
set die [$block getDieArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend macro_faults "[$inst getName] is not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "[$inst getName] leaves the die"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {![llength $macros]} { broken "the checkpoint holds no macro" }
if {[llength $macro_faults]} {
    finding ${key_prefix}_macros "[llength $macro_faults] of [llength $macros] macros, first: [lindex $macro_faults 0]"
}

# Supplies
# A net without ports (the top's, fed from bump points) is only proved to be in one piece.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        finding ${key_prefix}_supply_$net_name "no $net_name net"
        continue
    }
    set open_pins 0
    set type [$net getSigType]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq $type && [$iterm getNet] eq "NULL"} { incr open_pins }
        }
    }
    set grid_file [file rootname $report_file]_grid_$net_name.rpt
    file delete $grid_file
    set options [list -net $net_name -error_file $grid_file]
    if {![llength [$net getBTerms]]} { lappend options -dont_require_terminals }
    set status [catch { check_power_grid {*}$options } result]
    if {$status || $result ne "1"} {
        finding ${key_prefix}_supply_$net_name "check_power_grid failed ($result), faults in $grid_file, $open_pins supply pins open"
    } elseif {$open_pins} {
        finding ${key_prefix}_supply_$net_name "$open_pins $net_name pins of instances on no net"
    }
}

# Routing
# Judged only on a routed checkpoint. The router's violations are read from the report that
# its stage writes (detailed_route -output_drc).
if {$routed} {
    set unrouted 0
    set first ""
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$first eq ""} { set first [$net getName] }
        }
    }
    if {$unrouted} { finding ${key_prefix}_unrouted "$unrouted nets without wires, first: $first" }
    set drc_file $::env(GATE_DRC_REPORT)
    if {![file exists $drc_file]} {
        broken "routed checkpoint, but no router DRC report $drc_file"
    } else {
        set stream [open $drc_file]
        set violations [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
        if {$violations} { finding ${key_prefix}_route_drc "$violations violations in $drc_file" }
    }
}

# Pending rows
set listed [dict create]
set pending_file $::env(GATE_PENDING)
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line " \t"] 0]
        dict set listed $key [string trim [string range $line [string length $key] end]]
    }
    close $stream
}

# Verdict
set own_keys "^${key_prefix}_(shift_)?(unmatched|sdc_warning|unconstrained|unclocked|no_clock|loops|generated_clocks|multiple_clocks|no_input_delay|no_output_delay|setup_\\w+|hold_\\w+|placement|macros|supply_\\w+|unrouted|route_drc)\$"
set failed 0
set out [open $report_file w]
proc say {text} {
    puts $::out $text
    puts $text
}

say "flow gate of $design on $checkpoint ([expr {$routed ? "routed" : "not routed"}], clocks [expr {$clock_tree ? "propagated" : "ideal"}])"
say "worst setup slack at SS by mode and path group:"
foreach line $slack_report { say $line }
say "worst hold and removal slack by mode, corner and path group:"
foreach line $hold_report { say $line }
if {[dict size $passed_arcs]} {
    say "not timed at FF, arcs that the fast views give under other groups: [join [dict keys $passed_arcs] {, }]"
}
if {!$routed} { say "routing: the checkpoint is not routed, so unrouted nets and router DRC are not judged" }

# A listed finding holds only while it is no worse than the figure in its row: a slack by
# more than the tolerance, a count not at all. A row whose figure cannot be read holds nothing.
proc listed_figure {key row} {
    if {[regexp {_(setup|hold)_} $key]} {
        if {[regexp {WNS (-?[0-9]+(?:\.[0-9]+)?) ps} $row -> value]} { return [list slack $value] }
    } elseif {[regexp {^(\d+)} $row -> value]} {
        return [list count $value]
    }
    return {}
}

foreach key [lsort [dict keys $findings]] {
    set figure [dict get $findings $key]
    if {![dict exists $listed $key]} {
        say "FAIL    $key: $figure"
        incr failed
        continue
    }
    set row [dict get $listed $key]
    set limit [listed_figure $key $row]
    if {![llength $limit]} {
        say "FAIL    $key: $figure (its row gives no figure to hold it to)"
        incr failed
    } elseif {[lindex $limit 0] eq "slack"} {
        regexp {WNS (-?[0-9.]+) ps} $figure -> measured
        if {$measured < [lindex $limit 1] - $tolerance_ps} {
            say "FAIL    $key: $figure (listed at [lindex $limit 1] ps, tolerance $tolerance_ps ps)"
            incr failed
        } else {
            say "LISTED  $key: $figure (row [lindex $limit 1] ps)"
        }
    } else {
        regexp {^(\d+)} $figure -> measured
        if {![info exists measured] || $measured > [lindex $limit 1]} {
            say "FAIL    $key: $figure (listed at [lindex $limit 1])"
            incr failed
        } else {
            say "LISTED  $key: $figure (row [lindex $limit 1])"
        }
        unset -nocomplain measured
    }
}
foreach key [lsort [dict keys $listed]] {
    if {[regexp $own_keys $key] && ![dict exists $findings $key]} {
        say "STALE   $key: nothing fails under this row of $pending_file"
    }
}
foreach text $broken {
    say "BROKEN  $text"
    incr failed
}
if {![file exists $pending_file]} { say "no $pending_file, so no finding is listed" }
if {$failed} {
    say "flow gate: $failed failures"
    close $out
    exit 1
}
say "flow gate: [dict size $findings] findings, all listed"
close $out
