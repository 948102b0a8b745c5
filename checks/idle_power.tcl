# Cell power of the workload's full-load and idle windows at TT, and their ratio

set platform $::env(POWER_PLATFORM)
set report_file $::env(POWER_REPORT)
set limit $::env(POWER_LIMIT)
set scope $::env(POWER_SCOPE)
set lines {}

proc finish {status} {
    set file [open $::report_file w]
    puts $file [join $::lines \n]
    close $file
    exit $status
}

proc miss {text} {
    lappend ::lines "FAIL idle power: $text"
    finish 1
}

# inputs, parasitics only where the level has them
set spef $::env(POWER_SPEF)
set block_spef {}
if {$::env(POWER_BLOCK_SPEF) ne ""} {
    lassign [split $::env(POWER_BLOCK_SPEF) =] block block_spef
}
foreach path [list $::env(POWER_SDC) $::env(POWER_LOAD_SAIF) $::env(POWER_IDLE_SAIF) {*}$::env(POWER_NETLISTS) \
                  {*}$spef {*}$block_spef] {
    if {![file exists $path]} { miss "input $path is missing" }
}

# TT views of the three threshold flavours and both macros
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_TT_nldm_220122.lib.gz AO_${vt}_TT_nldm_211120.lib.gz \
                       OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                       SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# At the top, the partition's own SPEF goes under each instance of the partition.
if {$spef eq ""} {
    lappend lines "parasitics: none, pin loads only"
} else {
    read_spef $spef
    lappend lines "parasitics: $spef"
}
if {$block_spef ne ""} {
    set instances [get_cells -hierarchical -filter "ref_name == $block"]
    if {[llength $instances] == 0} { miss "no instance of $block for $block_spef" }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $block_spef
    }
    lappend lines "parasitics of [llength $instances] instances of $block: $block_spef"
}

# Groups of the design's power as OpenSTA gives them, each internal, switching, leakage
# and total: all, sequential, combinational, clock, macro, pad.
proc window_power {name saif} {
    read_saif -scope $::scope $saif
    report_activity_annotation > $::env(POWER_WORK)/annotation_${name}.rpt
    report_power > $::env(POWER_WORK)/power_${name}.rpt
    set power [sta::design_power [sta::cmd_scene]]
    if {[llength $power] != 24} { miss "power of window $name has [llength $power] figures, not 24" }
    set cells {0.0 0.0 0.0 0.0}
    foreach group {1 2 3} {
        set cells [lmap sum $cells value [lrange $power [expr {4 * $group}] [expr {4 * $group + 3}]] {
            expr {$sum + $value}
        }]
    }
    set macros [lrange $power 16 19]
    lassign $cells internal switching leakage total
    lappend ::lines [format "%-5s cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), macros %.3f mW" \
        $name [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
        [expr {1e3 * [lindex $macros 3]}]]
    return $total
}

# The annotation report must cover the cells, or the SAIF's names did not meet the netlist's.
# It gives one line a source of activity and one for the pins without any.
proc check_annotation {name} {
    set file [open $::env(POWER_WORK)/annotation_${name}.rpt]
    set text [read $file]
    close $file
    set annotated 0
    set unannotated -1
    foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $text] {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
    if {$unannotated < 0} { miss "no unannotated line in the annotation report of window $name" }
    set pins [expr {$annotated + $unannotated}]
    set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
    lappend ::lines [format "%-5s %d of %d pins annotated from the SAIF (%.1f%%)" $name $annotated $pins $share]
    if {$share < $::env(POWER_MIN_ANNOTATED)} {
        miss [format "only %.1f%% of pins annotated in window %s, at least %s%% needed" $share $name \
            $::env(POWER_MIN_ANNOTATED)]
    }
}

lappend lines "design $::env(POWER_TOP), corner TT, SAIF scope $scope"
set load [window_power load $::env(POWER_LOAD_SAIF)]
check_annotation load
set idle [window_power idle $::env(POWER_IDLE_SAIF)]
check_annotation idle
if {$load <= 0.0} { miss "full-load cell power is zero" }

set ratio [expr {100.0 * $idle / $load}]
lappend lines [format "idle / full-load cell power %.1f%%, limit %s%%" $ratio $limit]
lappend lines "cells are the standard cells (sequential, combinational and clock groups), macros are not included"
if {$ratio > $limit} {
    lappend lines [format "FAIL idle power: %.1f%% of full load is over %s%%" $ratio $limit]
    finish 1
}
lappend lines "PASS idle power"
finish 0
