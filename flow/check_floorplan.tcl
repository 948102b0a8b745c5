# Floorplan and scan check of the placed partition

set platform $::env(PLATFORM_DIR)
set build $::env(PART_BUILD)
set database $build/5_place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_db $database

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set misses 0
proc miss {text} {
    puts "MISS $text"
    incr ::misses
}
proc um {value} { expr {$value / double($::dbu)} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# outline and utilization
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $::env(PART_ASPECT)) > 0.05} { miss [format "aspect %.3f, not %s" $aspect $::env(PART_ASPECT)] }
set used 0.0
set macros {}
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "fakeram_256x64"} { lappend macros $inst }
    if {[$master getName] eq "TAPCELL_ASAP7_75t_R"} { incr taps }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $used / $core_area}]
puts [format "placed utilization %.1f%%" $utilization]
if {$utilization > 78.0} { miss [format "placed utilization %.1f%% over 78%%" $utilization] }

# macros: count, orientation, pairing across the channel
set channel $::env(PART_CHANNEL)
if {[llength $macros] != 16} { miss "[llength $macros] macros, not 16" }
set place {}
foreach inst $macros {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        miss "macro [$inst getName] has no bank index"
        continue
    }
    set box [$inst getBBox]
    dict set place $index [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$inst getPlacementStatus]]
}
set gaps {}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $place $bank] || ![dict exists $place [expr {$bank + 8}]]} continue
    lassign [dict get $place $bank] west_orient west_x1 west_y west_x2 west_status
    lassign [dict get $place [expr {$bank + 8}]] east_orient east_x1 east_y east_x2 east_status
    if {$west_orient ne "MY"} { miss "bank $bank half 0 is $west_orient, not MY" }
    if {$east_orient ne "R0"} { miss "bank $bank half 1 is $east_orient, not R0" }
    if {abs($west_y - $east_y) > 0.001} { miss "bank $bank halves at different heights" }
    set facing [expr {$east_x1 - $west_x2}]
    if {abs($facing - $channel) > 0.01} { miss [format "bank %d channel %.3f um, not %.1f" $bank $facing $channel] }
    # the upper macro row stands one macro height and the 2.16 um row gap above the lower one
    if {$west_y > [um [$core yMin]] + 42.0 + 2.16 + 0.01} { miss "bank $bank lies off the south edge" }
    lappend gaps [list $west_y $west_x1 $east_x2]
}

# keep-outs: every gap under a channel's width between pairs has a hard placement blockage
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach row_y [lsort -unique -real [lmap gap $gaps { lindex $gap 0 }]] {
    set spans [lsort -real -index 0 [lmap gap [lsearch -all -inline -real -index 0 $gaps $row_y] { lrange $gap 1 2 }]]
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set x1 [lindex $spans [expr {$i - 1}] 1]
        set x2 [lindex $spans $i 0]
        if {$x2 - $x1 >= $channel || $x2 - $x1 <= 0.001} continue
        set covered 0
        foreach box $blockages {
            if {[um [$box xMin]] <= $x1 + 0.001 && [um [$box xMax]] >= $x2 - 0.001 && [um [$box yMin]] <= $row_y + 0.001} { set covered 1 }
        }
        if {!$covered} { miss [format "gap %.2f..%.2f at y %.2f has no placement blockage" $x1 $x2 $row_y] }
    }
}

# no standard cell within the halo of a macro
set halo [expr {round($::env(PART_HALO) * $dbu) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq "TAPCELL_ASAP7_75t_R"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            miss "cell [$inst getName] inside the halo of [$macro getName]"
        }
    }
}

# pins: all on the north edge, stream in west, stream out east
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        miss "port $name has no pin"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {[um [$box xMin]] / $die_width}]
    if {[$box yMax] != [$die yMax]} { miss "port $name is not on the north edge" }
    if {$layer ni {M4 M5 M6}} { miss "port $name on $layer" }
    if {[string match in_* $name] && $x > 0.40} { miss "port $name not at the west end" }
    if {[string match out_* $name] && $x < 0.58} { miss "port $name not at the east end" }
}

# taps: every row segment has one
set tap_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        set box [$inst getBBox]
        dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set segments 0
foreach row [$block getRows] {
    incr segments
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tap_spans [$box yMin]]} {
        foreach span [dict get $tap_spans [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set covered 1; break }
        }
    }
    if {!$covered} { miss "row [$row getName] at [um [$box xMin]] [um [$box yMin]] has no tap" }
}
puts "row segments $segments, taps $taps"

# routing layers: nothing above M6
set top_layer [[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ne "M6"} { miss "top routing layer is not M6" }
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} { miss "supply shape of [$net getName] on [$layer getName]" }
        }
    }
}

# scan chains: walk each from its input port through buffers to the next SI
proc next_links {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set longest 0
for {set chain 0} {$chain < $::env(PART_CHAINS)} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$term getNet]
    set length 0
    set ended ""
    while {1} {
        set links [next_links $net]
        set flops [lsearch -all -inline -index 0 $links flop]
        set ports [lsearch -all -inline -index 0 $links port]
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            set flop [lindex $flops 0 1]
            incr length
            if {$length > 5000} break
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} break
        } else {
            if {[llength $flops] == 0 && [llength $ports] == 1} { set ended [lindex $ports 0 1] }
            break
        }
    }
    puts "chain $chain: $length flops, ends at [expr {$ended eq {} ? {nothing} : $ended}]"
    if {$ended ne "scan_out\[$chain\]"} { miss "chain $chain does not end at scan_out\[$chain\]" }
    if {$length > $::env(PART_CHAIN_MAX)} { miss "chain $chain holds $length flops" }
    incr chained $length
    set longest [expr {max($longest, $length)}]
}
if {$chained != $scan_flops} { miss "$chained of $scan_flops scan flops are on chains" }
puts "scan flops $scan_flops, on chains $chained, longest chain $longest"

# every macro input driven by a BUFx2 or stronger, alone on its net
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
            }
        }
        if {$driver eq "" || ![regexp {^BUFx(2|3|4|4f|5|6f|8|10|12|12f|16f|24)_} [$driver getName]]} {
            miss "[$macro getName]/[[$iterm getMTerm] getName] is not driven by a BUFx2 or stronger"
        }
    }
}

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all targets met"
