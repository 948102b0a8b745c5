# Floorplan of ctm_partition

source flow/partition/setup.tcl
read_verilog $build/synth/$::env(PART).v
link_design $::env(PART)
read_sdc $::env(PART_SDC)

# outline from the netlist's area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq "fakeram_256x64"} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 16} {
    error "expected 16 fakeram_256x64, found [llength $macros]"
}

set utilization $::env(PART_UTILIZATION)
set aspect $::env(PART_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_target * $aspect)}]

# The macro block sets the least width: four pairs, each two macros and their channel.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel $::env(PART_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set core_width [expr {max($core_width, 4 * $pair_width)}]
set core_height [expr {$core_width / $aspect}]

# Sites are 0.054 um wide and rows 0.27 um high. The margin of 2.16 um (eight rows) puts
# the macros on a multiple of 0.048 um, so that their M4 pins sit on M4 tracks.
set margin 2.16
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_area [expr {$core_width * $core_height}]
set report [open $build/reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "starting utilization %.1f%% (target %.1f%%)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $utilization}]]

# macro block: bank b of both halves faces one channel, west half 0 mirrored
# The two macro rows stand 2.16 um apart (a multiple of both the row and the M4 track), since
# abutted, the end pins of the two rows left the router spacing faults on M4 between them.
set row_gap 2.16
set gap [expr {($core_width - 4 * $pair_width) / 3.0}]
foreach inst $macros {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank_index]} {
        error "macro [$inst getName] has no bank index"
    }
    set half [expr {$bank_index / 8}]
    set bank [expr {$bank_index % 8}]
    set row [expr {$bank / 4}]
    set pair [expr {$bank % 4}]
    set x [expr {$margin + $pair * ($pair_width + $gap)}]
    set y [expr {$margin + $row * ($macro_height + $row_gap)}]
    if {$half == 0} {
        set orientation MY
    } else {
        set x [expr {$x + $macro_width + $channel}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts $report [format "%-32s bank %d half %d at %8.3f %8.3f %s" [$inst getName] $bank $half $x $y $orientation]
}

# Gaps between pairs narrower than a channel would give rows without taps, so they are closed.
set block_top [expr {$margin + 2 * $macro_height + $row_gap}]
if {$gap > 0 && $gap < $channel} {
    for {set pair 1} {$pair < 4} {incr pair} {
        set x1 [expr {$margin + $pair * $pair_width + ($pair - 1) * $gap}]
        set x2 [expr {$x1 + $gap}]
        odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($margin * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($block_top * $dbu)}]
        puts $report [format "placement blockage %.3f..%.3f x %.3f..%.3f" $x1 $x2 $margin $block_top]
    }
}
close $report

set halo $::env(PART_HALO)
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# pins: all on the north edge, stream in at the west end, stream out at the east end
set ports [lmap term [$block getBTerms] { $term getName }]
set west {}
set east {}
set middle {}
foreach port $ports {
    if {[string match in_* $port] || [string match tile_base* $port]} {
        lappend west $port
    } elseif {[string match out_* $port]} {
        lappend east $port
    } else {
        lappend middle $port
    }
}
set_io_pin_constraint -pin_names $west -region [format "top:%.2f-%.2f" [expr {0.01 * $die_width}] [expr {0.38 * $die_width}]]
set_io_pin_constraint -pin_names $middle -region [format "top:%.2f-%.2f" [expr {0.40 * $die_width}] [expr {0.58 * $die_width}]]
set_io_pin_constraint -pin_names $east -region [format "top:%.2f-%.2f" [expr {0.60 * $die_width}] [expr {0.99 * $die_width}]]
place_pins -hor_layers M4 -ver_layers M5

save_stage 1_floorplan
