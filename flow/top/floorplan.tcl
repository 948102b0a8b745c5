# oilbird_ctm floorplan: outline, partitions, regfiles and pins

source flow/top/setup.tcl

read_verilog $::env(TOP_SYNTH_DIR)/oilbird_ctm.v
link_design oilbird_ctm
read_sdc $::env(TOP_SDC)

# Outline
set die_width $::env(TOP_DIE_WIDTH)
set die_height $::env(TOP_DIE_HEIGHT)
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_layout_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

proc masters_named {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    return $found
}

# Partitions
# Two by two between the north and south strips, with the crossbar column to the east. The top
# row is placed R0 and the bottom row MX, so that every partition pin faces a strip.
set partitions [masters_named ctm_partition]
if {[llength $partitions] != 4} { error "expected four ctm_partition instances, found [llength $partitions]" }
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set channel $::env(TOP_CHANNEL)
set east_column $::env(TOP_EAST_COLUMN)

set block_east [expr {$die_width - $east_column}]
set column_x(0) [on_grid [expr {$block_east - 2 * $part_width - $channel}] 0.054]
set column_x(1) [on_grid [expr {$column_x(0) + $part_width + $channel}] 0.054]
set strip [expr {($die_height - 2 * $part_height - $channel) / 2}]
set row_y(south) [on_grid $strip 0.27]
set row_y(north) [on_grid [expr {$row_y(south) + $part_height + $channel}] 0.27]

set place_of {u_part0 {0 north R0} u_part1 {1 north R0} u_part2 {0 south MX} u_part3 {1 south MX}}
foreach inst $partitions {
    set name [$inst getName]
    if {![dict exists $place_of $name]} { error "unexpected partition instance $name" }
    lassign [dict get $place_of $name] column row orient
    place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] -orientation $orient
    $inst setPlacementStatus FIRM
}

set block_west $column_x(0)
set south_top $row_y(south)
set north_bottom [expr {$row_y(north) + $part_height}]

# Regfiles
# Each link's pair stands at the west end of its strip, the low word placed MY and the high
# word R0, so that both sets of pins face the channel between them. The pairs sit against the
# core edge, so that every row left in the strip lies on the partition side.
set regfiles [masters_named fakeregfile_128x64]
if {[llength $regfiles] != 8} { error "expected eight fakeregfile_128x64 instances, found [llength $regfiles]" }
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set gap $::env(TOP_REGFILE_GAP)

set strip_y(north) [expr {$core_y0 + floor(($core_y1 - $regfile_height - $core_y0) / 0.27) * 0.27}]
set strip_y(south) $core_y0
# The second pair stands a whole number of 0.432 um (the common pitch of the sites and the
# M3 and M5 tracks) from the first, so that both pairs' M4 pins meet the tracks alike. At 44.72
# um the second pair's pins left 817 router faults at their corners.
set pair_step [expr {ceil((2 * $regfile_width + 2 * $gap) / 0.432) * 0.432}]
foreach inst $regfiles {
    set name [$inst getName]
    if {![regexp {(?:fifo|link)\D{0,3}(\d)} $name -> link] || ![regexp {u_(lo|hi)\.} $name -> half]} {
        error "cannot tell the link and half of regfile $name"
    }
    set row [expr {$link < 2 ? "north" : "south"}]
    set pair_x [expr {$core_x0 + $gap + ($link % 2) * $pair_step}]
    if {$half eq "lo"} {
        set x $pair_x
        set orient MY
    } else {
        set x [expr {$pair_x + $regfile_width + $gap}]
        set orient R0
    }
    place_macro -macro_name $name -location [list [on_grid $x 0.054] $strip_y($row)] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Rows and blockages
# No cell may stand over a partition, so its area and halo are blocked for every later step.
set halo $::env(TOP_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 4
foreach inst $partitions {
    set box [$inst getBBox]
    set grow [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# Pins
# Ports are placed by name: ingest links on the west edge beside their strip, output ports
# centred on the east edge, clocks, resets and scan on the south edge. M4 and M5 share a track
# grid of 48 nm, and pins go three tracks apart on M4 and four on M5. A pin on either layer is
# 84 nm long, so its centre sits 42 nm inside the die edge.
proc bus_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] { lappend bits [get_name $port] }
    return [lsort -dictionary $bits]
}

proc on_track {value} {
    expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

proc place_column {names layer x y_start step} {
    set y [on_track $y_start]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x [format %.3f $y]]
        set y [expr {$y + $step}]
    }
    return $y
}

proc place_row {names layer y x_start step} {
    set x [on_track $x_start]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] $y]
        set x [expr {$x + $step}]
    }
    return $x
}

set west_step -0.144
set link_y(0) [expr {$core_y1 - 1.0}]
set link_y(2) [expr {$south_top - 1.0}]
foreach link {0 1 2 3} {
    set names [concat ingest${link}_valid ingest${link}_last ingest${link}_ready [bus_bits ingest${link}_data*]]
    if {$link % 2 == 0} {
        set next_y [place_column $names M4 0.042 $link_y($link) $west_step]
    } else {
        place_column $names M4 0.042 [expr {$next_y - 1.0}] $west_step
    }
}

set port_names {}
foreach port {0 1 2 3} {
    lappend port_names out${port}_valid out${port}_ready out${port}_last
    if {$port == 0} { lappend port_names out0_status }
    foreach field {pol tile fill data} {
        set port_names [concat $port_names [bus_bits out${port}_${field}*]]
    }
}
# The 1,109 output pins are spread over about 280 um of the east edge, so that the wires
# that leave the crossbar column do not pile up at its middle.
set east_step [expr {-$::env(TOP_EAST_PIN_PITCH)}]
set east_span [expr {[llength $port_names] * abs($east_step)}]
place_column $port_names M4 [expr {$die_width - 0.042}] [expr {$die_height / 2 + $east_span / 2}] $east_step

set middle_x [expr {$column_x(1) - $channel / 2}]
set west_column_x [expr {$block_west / 2}]
set names {rst_ingest_n clk_ingest}
for {set chain [expr {48 + $::env(TOP_CORE_CHAINS)}]} {$chain < 48 + $::env(TOP_CORE_CHAINS) + $::env(TOP_INGEST_CHAINS)} {incr chain} {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
}
place_row $names M5 0.042 [expr {$west_column_x - 0.576}] 0.192
set names {scan_en rst_core_n clk_core}
for {set chain 48} {$chain < 48 + $::env(TOP_CORE_CHAINS)} {incr chain} {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
}
place_row $names M5 0.042 [expr {$middle_x - 0.384}] 0.192
foreach part {0 1 2 3} {
    set names {}
    for {set bit 0} {$bit < 12} {incr bit} {
        set chain [expr {12 * $part + $bit}]
        lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
    set column [expr {$part % 2}]
    set centre [expr {$column_x($column) + $part_width / 2 + ($part < 2 ? -4.0 : 4.0)}]
    place_row $names M5 0.042 [expr {$centre - 1.5}] 0.192
}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced port [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} { error "$unplaced ports have no pin" }

report_design_area
save_stage 1_floorplan
