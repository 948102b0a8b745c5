# Floorplan and scan check of the placed top

set platform $::env(PLATFORM_DIR)
set database $::env(TOP_BUILD)/5_place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set report [open $::env(CHECK_REPORT) w]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_PART_LEF)
read_db $database

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set misses 0
proc say {text} {
    puts $::report $text
    puts $text
}
proc miss {text} {
    say "MISS $text"
    incr ::misses
}
proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

say "floorplan check of $database"

# Flow settings
if {$::env(TOP_CHANNEL) > 12} { miss "channel setting $::env(TOP_CHANNEL) um is over 12 um" }
if {$::env(TOP_CORE_CHAINS) != 19 || $::env(TOP_INGEST_CHAINS) != 2} {
    miss "chain settings $::env(TOP_CORE_CHAINS) core and $::env(TOP_INGEST_CHAINS) ingest, not 19 and 2"
}
if {$::env(TOP_CHAIN_MAX) > 1000} { miss "chain length setting $::env(TOP_CHAIN_MAX) is over 1000" }

# Outline
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
say [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($die_width - 470) > 5 || abs($die_height - 392) > 5} { miss [format "die %.2f x %.2f um, not about 470 x 392" $die_width $die_height] }
if {abs($aspect - 1.2) > 0.02} { miss [format "aspect %.3f, not 1.2" $aspect] }

# Partitions: two by two, 12 um channels, top row R0 and bottom row MX
set layout {u_part0 {north west R0} u_part1 {north east R0} u_part2 {south west MX} u_part3 {south east MX}}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ctm_partition"} { lappend partitions $inst }
}
if {[llength $partitions] != 4} { miss "[llength $partitions] partitions, not 4" }
foreach inst $partitions {
    set name [$inst getName]
    if {![dict exists $layout $name]} {
        miss "unexpected partition $name"
        continue
    }
    lassign [dict get $layout $name] row column orient
    dict set part_box $row $column [box_um [$inst getBBox]]
    if {[$inst getOrient] ne $orient} { miss "$name is [$inst getOrient], not $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { miss "$name is [$inst getPlacementStatus], not fixed" }

    # Every signal pin of a partition must lie on the edge that faces its strip.
    set box [$inst getBBox]
    set wrong 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {$row eq "north" && [$pin yMax] != [$box yMax]} { incr wrong }
        if {$row eq "south" && [$pin yMin] != [$box yMin]} { incr wrong }
    }
    if {$wrong} { miss "$name has $wrong pins off its $row edge" }
}
if {[llength $partitions] == 4 && [dict size $part_box] == 2} {
    foreach row {north south} {
        lassign [dict get $part_box $row west] x0 y0 x1 y1
        lassign [dict get $part_box $row east] east_x0 east_y0
        set gap [expr {$east_x0 - $x1}]
        say [format "%s channel %.3f um" $row $gap]
        if {abs($gap - 12) > 0.3} { miss [format "%s channel %.3f um, not 12" $row $gap] }
        if {abs($east_y0 - $y0) > 0.001} { miss "$row partitions at different heights" }
    }
    foreach column {west east} {
        lassign [dict get $part_box north $column] x0 y0
        lassign [dict get $part_box south $column] south_x0 south_y0 south_x1 south_y1
        set gap [expr {$y0 - $south_y1}]
        say [format "%s channel %.3f um" $column $gap]
        if {abs($gap - 12) > 0.3} { miss [format "%s channel %.3f um, not 12" $column $gap] }
        if {abs($south_x0 - $x0) > 0.001} { miss "$column partitions not in one column" }
    }
    set north_strip [expr {$die_y1 - [lindex [dict get $part_box north west] 3]}]
    set south_strip [expr {[lindex [dict get $part_box south west] 1] - $die_y0}]
    set east_column [expr {$die_x1 - [lindex [dict get $part_box north east] 2]}]
    say [format "north strip %.2f um, south strip %.2f um, east column %.2f um" $north_strip $south_strip $east_column]
}

# Keep-outs: no standard cell over a partition or inside its halo
set halo [expr {round($::env(TOP_HALO) * $dbu)}]
set over 0
set in_halo 0
set first ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach part $partitions {
        set pbox [$part getBBox]
        if {[$box xMax] > [$pbox xMin] - $halo && [$box xMin] < [$pbox xMax] + $halo &&
            [$box yMax] > [$pbox yMin] - $halo && [$box yMin] < [$pbox yMax] + $halo} {
            if {[$box xMax] > [$pbox xMin] && [$box xMin] < [$pbox xMax] && [$box yMax] > [$pbox yMin] && [$box yMin] < [$pbox yMax]} {
                incr over
            } else {
                incr in_halo
            }
            if {$first eq ""} { set first "[$inst getName] at [box_um $box]" }
        }
    }
}
if {$over} { miss "$over cells over a partition, first $first" }
if {$in_halo} { miss "$in_halo cells inside a partition's halo, first $first" }

# Regfiles: a pair per link at the west end of its strip, low word MY and high word R0
set regfiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    incr regfiles
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {![regexp {u_fifo(\d)\.u_(lo|hi)\.} $name -> link half]} {
        miss "regfile $name belongs to no link"
        continue
    }
    set orient [expr {$half eq "lo" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} { miss "$name is [$inst getOrient], not $orient" }
    if {$link < 2 && [info exists north_strip] && $y0 < $die_y1 - $north_strip} { miss "$name is not in the north strip" }
    if {$link >= 2 && [info exists south_strip] && $y1 > $die_y0 + $south_strip} { miss "$name is not in the south strip" }
    if {$x1 > $die_x0 + 0.25 * $die_width} { miss [format "%s ends at x %.2f um, off the west end" $name $x1] }
}
if {$regfiles != 8} { miss "$regfiles regfiles, not 8" }

# Pins: ingest west, outputs east, clocks, resets and scan south, nothing above M7
set middle_y [expr {($die_y0 + $die_y1) / 2}]
set out_low 1e9
set out_high -1e9
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins]} {
        miss "port $name has no pin"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$shape getTechLayer]
    lassign [box_um $shape] x0 y0 x1 y1
    if {[$layer getRoutingLevel] > 7} { miss "port $name on [$layer getName]" }
    if {[regexp {^ingest(\d)_} $name -> link]} {
        if {$x0 > $die_x0 + 0.001} { miss "port $name is not on the west edge" }
        if {($link < 2) != ($y0 > $middle_y)} { miss "port $name is not beside its strip" }
    } elseif {[string match out* $name]} {
        if {$x1 < $die_x1 - 0.001} { miss "port $name is not on the east edge" }
        set out_low [expr {min($out_low, $y0)}]
        set out_high [expr {max($out_high, $y1)}]
    } elseif {[regexp {^(clk_|rst_|scan_)} $name]} {
        if {$y0 > $die_y0 + 0.001} { miss "port $name is not on the south edge" }
    } else {
        miss "port $name belongs to no edge"
    }
}
if {$out_high > $out_low} {
    set offset [expr {($out_low + $out_high) / 2 - $middle_y}]
    say [format "output pins span %.1f um, centre %.1f um off the middle of the east edge" [expr {$out_high - $out_low}] $offset]
    if {abs($offset) > 0.05 * $die_height} { miss [format "output pins centred %.1f um off the middle" $offset] }
}

# Taps: every row segment has one
set tap_spans {}
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        set box [$inst getBBox]
        dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
        incr taps
    }
}
set segments 0
set bare 0
foreach row [$block getRows] {
    incr segments
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tap_spans [$box yMin]]} {
        foreach span [dict get $tap_spans [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set covered 1; break }
        }
    }
    if {!$covered} {
        incr bare
        if {$bare <= 10} { miss "row [$row getName] at [um [$box xMin]] [um [$box yMin]] has no tap" }
    }
}
if {$bare > 10} { miss "[expr {$bare - 10}] more rows have no tap" }
say "row segments $segments, taps $taps"

# Routing layers: signals up to M7, M8 and M9 for power only
set top_layer [[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ne "M7"} { miss "top routing layer is not M7" }
set power_layers {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 8} continue
            if {$supply} {
                dict set power_layers [$layer getName] 1
            } else {
                miss "special wire of [$net getName] on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$supply || $wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
            miss "signal [$net getName] routed on [$layer getName]"
            break
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $power_layers $layer]} { miss "no supply straps on $layer" }
}

# Scan chains
# A chain is followed from its input port through buffers and inverters to the next scan input,
# partition scan pin or scan output port. Loads of other kinds are functional and left aside.
proc follow {net} {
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
            set pin [[$iterm getMTerm] getName]
            if {$master eq "ctm_partition" && [string match scan_in* $pin]} {
                lappend found [list partition "[$inst getName]/$pin"]
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return $found
}

# The clock port of a register, back through gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 30} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

set synchronizer_patterns $::env(TOP_SCAN_SKIP)
proc synchronizer {inst} {
    foreach pattern $::synchronizer_patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

set scan_flops 0
set synchronizers_swapped 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[synchronizer $inst]} { incr synchronizers_swapped }
}
if {$synchronizers_swapped} { miss "$synchronizers_swapped synchronizer stages are scan flops" }

set plan {}
for {set chain 48} {$chain < 67} {incr chain} { lappend plan $chain clk_core }
lappend plan 67 clk_ingest 68 clk_ingest
set chained 0
set longest 0
foreach {chain domain} $plan {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$term getNet]
    set length 0
    set ended ""
    set last ""
    set foreign 0
    set synchronizers 0
    while {1} {
        set links [follow $net]
        set flops [lsearch -all -inline -index 0 $links flop]
        if {[llength $flops] == 1 && [llength $links] == 1} {
            set flop [lindex $flops 0 1]
            incr length
            if {$length > 5000} break
            if {[clock_port [$flop findITerm CLK]] ne $domain} { incr foreign }
            if {[synchronizer $flop]} { incr synchronizers }
            set last $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} break
        } else {
            if {[llength $links] == 1 && [lindex $links 0 0] eq "port"} { set ended [lindex $links 0 1] }
            break
        }
    }
    set last_name [expr {$last eq "" ? "none" : [$last getName]}]
    say "chain $chain ($domain): $length flops, ends at [expr {$ended eq {} ? {nothing} : $ended}] after $last_name"
    if {$ended ne "scan_out\[$chain\]"} { miss "chain $chain does not end at scan_out\[$chain\]" }
    if {$length == 0} { miss "chain $chain holds no flop" }
    if {$length > 1000} { miss "chain $chain holds $length flops" }
    if {$foreign} { miss "chain $chain holds $foreign flops outside $domain" }
    if {$synchronizers} { miss "chain $chain holds $synchronizers synchronizer stages" }
    if {$last ne "" && [string match *stage1* $last_name]} { miss "chain $chain ends on $last_name" }
    incr chained $length
    set longest [expr {max($longest, $length)}]
}
if {$chained != $scan_flops} { miss "$chained of $scan_flops scan flops are on chains" }
say "scan flops $scan_flops, on chains $chained, longest chain $longest"

# Partition chains: u_part<i> chain b on scan_in and scan_out bit 12i+b
set joined 0
foreach part {0 1 2 3} {
    set inst [$block findInst u_part$part]
    if {$inst eq "NULL"} continue
    for {set bit 0} {$bit < 12} {incr bit} {
        set chain [expr {12 * $part + $bit}]
        set term [$block findBTerm "scan_in\[$chain\]"]
        set links [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? {} : [follow [$term getNet]]}]
        if {$links ne [list [list partition "u_part$part/scan_in\[$bit\]"]]} {
            miss "scan_in\[$chain\] reaches [expr {[llength $links] ? $links : {nothing}}], not u_part$part/scan_in\[$bit\]"
            continue
        }
        set iterm [$inst findITerm "scan_out\[$bit\]"]
        set links [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? {} : [follow [$iterm getNet]]}]
        if {$links ne [list [list port "scan_out\[$chain\]"]]} {
            miss "u_part$part/scan_out\[$bit\] reaches [expr {[llength $links] ? $links : {nothing}}], not scan_out\[$chain\]"
            continue
        }
        incr joined
    }
}
say "partition chains joined to their ports: $joined of 48"

if {$misses} {
    say "floorplan check: $misses misses"
    close $report
    exit 1
}
say "floorplan check: all targets met"
close $report
