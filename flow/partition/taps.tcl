# Well taps

source flow/partition/setup.tcl
load_stage 3_grid

set halo $::env(PART_HALO)
tapcell -distance $::env(PART_TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
global_connect

# A row segment without a tap would leave its cells unbiased, so any such segment stops the flow.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rows 0
set bare 0
foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps [$box yMin]]} {
        foreach span [dict get $taps [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        incr bare
        puts "row segment without a tap: [$row getName] [$box xMin] [$box yMin] [$box xMax]"
    }
}
set report [open $build/reports/taps.rpt w]
puts $report "row segments: $rows, without a tap: $bare"
close $report
if {$bare > 0} {
    error "$bare of $rows row segments have no tap"
}

save_stage 4_taps
