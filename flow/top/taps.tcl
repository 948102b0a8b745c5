# oilbird_ctm taps and end caps

source flow/top/setup.tcl
load_stage 3_grid

set block [ord::get_db_block]
set halo $::env(TOP_HALO)
tapcell -distance $::env(TOP_TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 4
global_connect

# Tap check
# Short row pieces in the channels and between the regfiles are where taps go missing.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set rows 0
set bare 0
foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
        }
    }
    if {!$found} {
        incr bare
        puts "row [$row getName] at [$box xMin] [$box yMin] has no tap"
    }
}
puts "tap check: $rows rows, $bare without a tap"
if {$bare} { error "$bare rows have no tap" }

save_stage 4_taps
