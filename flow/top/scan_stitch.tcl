# oilbird_ctm scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] eq $net} return
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# An output port that the netlist ties low is driven through a buffer or straight from a tie
# cell. The buffer's input, or else the port itself, moves to the chain.
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set port_net [$bterm getNet]
    if {$port_net eq $net} return
    set driver NULL
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
    }
    if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { error "$name is driven by logic, not by a tie" }
        attach [lindex $inputs 0] $net
        return
    }
    if {$driver ne "NULL"} { $driver disconnect }
    $bterm disconnect
    $bterm connect $net
    if {$port_net ne "NULL" && [llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }
}

# The clock port behind a register, through clock gates and any buffer on the way.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Flops by domain
set flops [dict create clk_core {} clk_ingest {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    dict lappend flops $port $inst
}

# Chain order
# Flops are taken in order of their angle round the die centre, which walks the ring of strips
# and columns, and the ring is cut into chains of equal length. Within a chain each flop is
# followed by the nearest one not yet taken.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc nearest_order {insts} {
    set points {}
    foreach inst $insts { lappend points [concat [centre $inst] [list $inst]] }
    set order {}
    set current [lindex $points 0]
    set points [lrange $points 1 end]
    lappend order [lindex $current 2]
    while {[llength $points]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - [lindex $current 0]) + abs([lindex $point 1] - [lindex $current 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set current [lindex $points $best]
        set points [lreplace $points $best $best]
        lappend order [lindex $current 2]
    }
    return $order
}

set chain_max $::env(TOP_CHAIN_MAX)
set chain_report [open $::build/reports/scan_chains.rpt w]
set plan [list clk_core $::env(TOP_CORE_CHAINS) 48 clk_ingest $::env(TOP_INGEST_CHAINS) [expr {48 + $::env(TOP_CORE_CHAINS)}]]
foreach {clock chains first_port} $plan {
    set ring {}
    foreach inst [dict get $flops $clock] {
        lassign [centre $inst] x y
        lappend ring [list [expr {atan2($y - $centre_y, $x - $centre_x)}] $inst]
    }
    set ring [lsort -real -index 0 $ring]
    set count [llength $ring]
    if {$count > $chains * $chain_max} { error "$count flops on $clock do not fit $chains chains of $chain_max" }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lmap entry [lrange $ring $first $last] { lindex $entry 1 }]
        set port [expr {$first_port + $chain}]
        if {![llength $members]} { error "scan chain $port on $clock is empty" }
        set net [port_net "scan_in\[$port\]"]
        foreach inst [nearest_order $members] {
            attach [$inst findITerm SI] $net
            set net [output_net [$inst findITerm QN]]
        }
        drive_port "scan_out\[$port\]" $net
        puts "scan chain $port: $clock, [llength $members] flops"
        puts $chain_report "chain $port: [llength $members] flops, scan_in\[$port\] to scan_out\[$port\], $clock"
    }
}

# Partition chains
# Each partition's twelve chains run straight between its own scan pins and the top's.
foreach part {0 1 2 3} {
    set inst [$block findInst u_part$part]
    if {$inst eq "NULL"} { error "no partition u_part$part" }
    for {set bit 0} {$bit < 12} {incr bit} {
        set port [expr {12 * $part + $bit}]
        attach [$inst findITerm "scan_in\[$bit\]"] [port_net "scan_in\[$port\]"]
        drive_port "scan_out\[$port\]" [output_net [$inst findITerm "scan_out\[$bit\]"]]
        puts $chain_report "scan_in\[$port\] to scan_out\[$port\] through chain $bit of u_part$part"
    }
}
close $chain_report

# Tie cells left without a load go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
            }
        }
        odb::dbInst_destroy $inst
    }
}

# Chain check
set open 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} { error "$open scan flops have no scan input" }
