# Clock trees of oilbird_ctm

set lib_corners {SS FF}
source flow/top/setup.tcl
load_stage 5_place
read_sdc $::env(TOP_SDC)
set_layout_rules
set_wire_rc -clock -layers {M6 M7}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_SL]
# The trees of the top's own registers run in idle. LVT cells there took 0.33 mW off the idle
# power in a run with the cells swapped, but the tree builder then built 785 buffers instead of
# 628 and idle power rose by 0.6 mW, so they stay SLVT.
set region_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_step [expr {round($::env(TOP_TRUNK_STEP) * $dbu)}]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer of the hand-built trunk, on the row grid at (x, y), fed by net input
proc add_buffer {name master x y input} {
    set core $::core_box
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $::row_height))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $::site_width) * $::site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $::row_height) * $::row_height}]
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::hand_buffers $name
    return $output
}

# Buffers every step along a straight run from (x0, y0) to (x1, y1), ending with one at the far end
proc add_run {prefix x0 y0 x1 y1 input} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $::trunk_step)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
        set net [add_buffer ${prefix}_$step $::trunk_master $x $y $net]
    }
    return $net
}

# Clock gates at the leaves
# Each of the top's clock gates drives registers spread over a strip or more, so a tree
# behind a single gate would sit below a gate clocked near the root, and its registers
# would come late. Each gate is copied once for every cluster of its registers, and the
# copy stands beside its cluster, so that a gated register is one cell deeper than an
# ungated one. Clusters are the registers of one square of the grid below, taken in
# order of x in groups of at most gate_fanout. Each copy's clock pin runs in idle, and at
# 20 um and 24 registers the 358 copies and their share of the region trees drew about 1.3 mW
# of the top's idle power, so the clusters are 30 um squares of up to 48 registers.
set gate_grid [expr {round(30.0 * $dbu)}]
set gate_fanout 48
set gate_master [$db findMaster ICGx4_ASAP7_75t_R]
set gate_copies 0
set core_net [[$block findBTerm clk_core] getNet]
set enable_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[[$gate findITerm CLK] getNet] ne $core_net} continue

    # The copies share one enable buffer, which timing repair may not rebuild. A repair that
    # rebuilt the enable logic once gave some copies an enable of their own, and the
    # equivalence job's join of the copies, which wants one enable source, refused the netlist.
    set enable_pin [$gate findITerm ENA]
    set enable_net [$enable_pin getNet]
    set enable_buffer [odb::dbInst_create $block $enable_master [$gate getName]_enable]
    set buffered_net [odb::dbNet_create $block [$gate getName]_enable_net]
    [$enable_buffer findITerm A] connect $enable_net
    [$enable_buffer findITerm Y] connect $buffered_net
    $enable_pin disconnect
    $enable_pin connect $buffered_net
    $enable_buffer setLocation {*}[$gate getLocation]
    $enable_buffer setPlacementStatus PLACED
    $enable_buffer setDoNotTouch 1
    set gated_net [[$gate findITerm GCLK] getNet]
    set cells {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        # A regfile's clock pin takes a copy of its own, beside the pin. In a cluster of up to 48
        # registers it sat two tree levels below the copy, and its read clock came 669 ps
        # after the port at SS, over the 650 ps insertion limit.
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [centre_of [$iterm getBBox]] x y
            dict lappend cells "macro [[$iterm getInst] getName]" [list $x $y $iterm]
            continue
        }
        dict lappend cells "[expr {$x / $gate_grid}] [expr {$y / $gate_grid}]" [list $x $y $iterm]
    }
    set index 0
    dict for {cell sinks} $cells {
        set sinks [lsort -integer -index 0 $sinks]
        for {set first 0} {$first < [llength $sinks]} {incr first $gate_fanout} {
            set group [lrange $sinks $first [expr {$first + $gate_fanout - 1}]]
            set gate_x 0
            set gate_y 0
            foreach sink $group {
                incr gate_x [lindex $sink 0]
                incr gate_y [lindex $sink 1]
            }
            set name [$gate getName]_leaf_$index
            set copy [odb::dbInst_create $block $gate_master $name]
            set copy_net [odb::dbNet_create $block ${name}_clk]
            $copy_net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {$gate_x / [llength $group]}] [expr {$gate_y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "[$gate getName]: [llength [$gated_net getITerms]] loads left, $index copies"
    incr gate_copies $index
    foreach pin {CLK ENA SE GCLK} { [$gate findITerm $pin] disconnect }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
}
puts "clock gates: $gate_copies leaf copies"
detailed_placement

# Loads taken off the port nets: partition clock pins, regfile clock pins, and the rest
set core_net [[$block findBTerm clk_core] getNet]
set ingest_net [[$block findBTerm clk_ingest] getNet]
set partition_pins {}
set regfile_pins {}
set logic_pins {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "ctm_partition"} {
        lappend partition_pins $iterm
    } elseif {[$master getName] eq "fakeregfile_128x64"} {
        lappend regfile_pins [list $iterm core]
    } else {
        lappend logic_pins $iterm
    }
}
foreach iterm [$ingest_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_128x64"} {
        lappend regfile_pins [list $iterm ingest]
    }
}
foreach iterm [concat $partition_pins $logic_pins [lmap entry $regfile_pins { lindex $entry 0 }]] {
    $iterm disconnect
}
puts "clk_core: [llength $partition_pins] partition pins, [llength $logic_pins] other loads; [llength $regfile_pins] regfile clock pins"

# Trunk
# clk_core enters on the south edge, runs up the middle channel to the centre, and splits
# there into a north and a south branch. Each branch turns along its strip to the clock
# pins of its two partitions, so that all four pins are the same distance from the centre.
set hand_buffers {}
lassign [centre_of [[$block findBTerm clk_core] getBBox]] port_x port_y
set partitions [lmap iterm $partition_pins { $iterm getInst }]
set west_edge 0
set east_edge 0
set south_top 0
set north_bottom 0
foreach inst $partitions {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set part_xs [lsort -integer -unique $xs]
set part_ys [lsort -integer -unique $ys]
set middle_x [expr {([lindex $part_xs 1] + [lindex $part_xs 2]) / 2 - [$trunk_master getWidth] / 2}]
set centre_y [expr {([lindex $part_ys 1] + [lindex $part_ys 2]) / 2}]
set north_y [expr {[lindex $part_ys 3] + 2 * $row_height}]
set south_y [expr {[lindex $part_ys 0] - 3 * $row_height}]

# The root stands trunk_rise up the channel from the pin, so that the run above it splits into
# two segments of about 90 um. With the root beside the pin the segments were 98 um, and the
# second one's slew reached 97 ps at SS, over the 90 ps limit.
set root_y [expr {$port_y + round($::env(TOP_TRUNK_RISE) * $dbu)}]
set net [add_buffer clk_trunk_root $trunk_master $port_x $root_y $core_net]
set net [add_run clk_trunk_up $port_x $root_y $middle_x $centre_y $net]
set centre_net $net
set branch(north) [add_run clk_trunk_north $middle_x $centre_y $middle_x $north_y $centre_net]
set branch(south) [add_run clk_trunk_south $middle_x $centre_y $middle_x $south_y $centre_net]
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set side [expr {$pin_y > $centre_y ? "north" : "south"}]
    set strip_y [expr {$side eq "north" ? $north_y : $south_y}]
    set pin_net [add_buffer clk_part_[$inst getName] $leaf_master $pin_x $strip_y $branch($side)]
    $iterm connect $pin_net
}

# The top's own registers hang on trees of their own, one for each region of the die (the
# two strips, the two columns and the channels), each rooted at the centre of its loads and
# fed from the nearest point of the trunk. Each root can sit behind a chain of delay buffers
# that brings its registers' mean arrival to that of the partitions' registers. The tree
# builder leaves the trunk's nets alone, since they are dont_touch.
proc region_of {x y} {
    if {$y >= [lindex $::part_ys 3]} { return north }
    if {$y <= [lindex $::part_ys 0]} { return south }
    if {$x >= [lindex $::part_xs 3]} { return east }
    if {$x <= [lindex $::part_xs 0]} { return west }
    return channels
}
set regions {north south east west channels}
foreach region $regions {
    set loads($region) {}
    set sum_x($region) 0.0
    set sum_y($region) 0.0
}
foreach iterm $logic_pins {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    set region [region_of $x $y]
    lappend loads($region) $iterm
    set sum_x($region) [expr {$sum_x($region) + $x}]
    set sum_y($region) [expr {$sum_y($region) + $y}]
}
set tap(north) [list $branch(north) $middle_x $north_y]
set tap(south) [list $branch(south) $middle_x $south_y]
set side_net [add_buffer clk_trunk_side $trunk_master $middle_x [expr {$centre_y - $row_height}] $centre_net]
set tap(channels) [list $side_net $middle_x $centre_y]
set tap(east) [list $side_net $middle_x $centre_y]
set tap(west) [list $side_net $middle_x $centre_y]
set logic_roots {}
foreach region $regions {
    set count [llength $loads($region)]
    if {$count == 0} continue
    set x [expr {round($sum_x($region) / $count)}]
    set y [expr {round($sum_y($region) / $count)}]
    # roots in the columns stay on the middle channel's line, clear of the partitions
    if {$region in {east west}} { set y $centre_y }
    if {$region in {north south}} { set y [lindex $tap($region) 2] }
    lassign $tap($region) net tap_x tap_y
    set net [add_run clk_feed_$region $tap_x $tap_y $x $y $net]
    set root_net [add_buffer clk_logic_$region $region_master $x $y $net]
    foreach iterm $loads($region) { $iterm connect $root_net }
    lappend logic_roots $region
    puts "clk_core region $region: $count loads, root at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# Ingest trunk
# clk_ingest enters at the south-west corner. Its trunk runs up the west column to the height
# of the middle channel and splits there toward the FIFOs at the west ends of both strips, so
# that the north and the south FIFOs are the same distance from the port. Left to the tree
# builder, the north FIFOs hung on one long branch whose slew reached 125 ps.
foreach side {north south} { set ingest_loads($side) {} }
foreach iterm [$ingest_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_128x64"} continue
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    lappend ingest_loads([expr {$y > $centre_y ? "north" : "south"}]) [list $iterm $x $y]
}
lassign [centre_of [[$block findBTerm clk_ingest] getBBox]] ingest_x ingest_y
set west_x [expr {[lindex $part_xs 0] / 2 - [$trunk_master getWidth] / 2}]
set net [add_buffer clk_ingest_root $trunk_master $ingest_x [expr {$ingest_y + $row_height}] $ingest_net]
set ingest_centre [add_run clk_ingest_up $west_x [expr {$ingest_y + $row_height}] $west_x $centre_y $net]
foreach side {north south} {
    set count [llength $ingest_loads($side)]
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap load $ingest_loads($side) { lindex $load 1 }]] / double($count))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap load $ingest_loads($side) { lindex $load 2 }]] / double($count))}]
    # Each side starts from a buffer of its own at the split. With one buffer driving both
    # runs, its 181 um net reached 97.3 ps at the far branch (limit 90).
    set offset [expr {$side eq "north" ? $row_height : -$row_height}]
    set net [add_buffer clk_ingest_${side}_split $trunk_master $west_x [expr {$centre_y + $offset}] $ingest_centre]
    set net [add_run clk_ingest_$side $west_x $centre_y $west_x $y $net]
    set net [add_run clk_ingest_${side}_strip $west_x $y $x $y $net]
    set root_net [add_buffer clk_logic_ingest_$side $region_master $x $y $net]
    foreach load $ingest_loads($side) {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $root_net
    }
    puts "clk_ingest $side: $count loads, root at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# The trunk's wires ask for twice the width and spacing, and are held to M6 and M7, whose
# resistance is the lowest of the signal layers. The router draws them at the least width all
# the same: its log says that wide rules on M2 to M7 keep the least width, since the cuts
# under them would have to be as wide as the metal, and 0.064 um is not in the width table of
# M6 and M7 (0.032, 0.16, 0.288 and up). So the trunk's buffer step, not the rule, bounds the
# slew of its segments.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $hand_buffers {
    assign_ndr -ndr clock_trunk -net ${name}_net
    hold_net_layers M6-M7 [get_nets ${name}_net]
}

detailed_placement
set trunk_buffers [lsearch -all -inline -not -glob $hand_buffers clk_logic_*]
set_dont_touch [get_cells $trunk_buffers]
set_dont_touch [concat [get_nets [lmap name $trunk_buffers { string cat $name _net }]] [get_nets [list [$core_net getName] [$ingest_net getName]]]]

build_clock_trees $::env(TOP_CLOCK_SLEW) $::env(TOP_CLOCK_SKEW) -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -apply_ndr root_only -distance_between_buffers 60

# Regfile clock pins
# Each regfile clock pin gets a leaf buffer of its own beside it, fed from the net that feeds
# the nearest register leaf of its clock, so that it is clocked with those registers.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
set leaf_drivers [dict create core {} ingest {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        set domain [expr {[clock_source $net] eq "clk_ingest" ? "ingest" : "core"}]
        dict set leaf_drivers $domain [$driver getName] $driver
    }
}
set index 0
foreach entry $regfile_pins {
    lassign $entry pin domain
    lassign [centre_of [$pin getBBox]] x y
    set best ""
    set best_distance 0
    dict for {name driver} [dict get $leaf_drivers $domain] {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set macro_box [[$pin getInst] getBBox]
    set bx [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 4 * $site_width - [$leaf_master getWidth] : [$macro_box xMax] + 4 * $site_width}]
    set net [add_buffer clk_regfile_$index $region_master $bx $y [[$best findITerm A] getNet]]
    $pin connect $net
    puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] on clk_regfile_$index, fed like [$best getName]"
    incr index
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $build/6_cts_tree.odb

# Balance
# The partitions' registers are the mean register latency of the partition (its own final
# report) behind their clock pins. Each region's registers are brought to the later of that
# and the top registers' mean by a chain of delay buffers in front of the region's root, and
# the partitions by a chain in front of each clock pin buffer.
source flow/clock_arrival.tcl
set part_latency [exec cat $::env(TOP_PART_LATENCY)]
proc partition_arrival {} {
    set total 0.0
    foreach inst $::partitions {
        set total [expr {$total + [late_arrival clk_core [$inst getName]/clk_core SS] + $::part_latency}]
    }
    expr {$total / [llength $::partitions]}
}
# the region root that a clock net hangs from
proc clock_root_inst {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match clk_logic_* [$driver getName]]} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
# {region {mean count}} over the rising-edge registers of clk_core
proc region_latencies {} {
    set sums {}
    foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set name [string map [list "\[" "\\\[" "\]" "\\\]"] [get_full_name [$pin instance]]]
        set inst [$::block findInst $name]
        set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
        set root [clock_root_inst $net]
        if {$root eq ""} continue
        set region [string range $root [string length clk_logic_] end]
        dict lappend sums $region [late_arrival clk_core [get_full_name $pin] SS]
    }
    set result {}
    dict for {region values} $sums {
        dict set result $region [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
    return $result
}
proc add_delay_chain {inst_name prefix stages} {
    set inst [$::block findInst $inst_name]
    set feed_net [[$inst findITerm A] getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $feed_net setDoNotTouch 0
    lassign [$inst getLocation] x y
    set net $feed_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [add_buffer ${prefix}_$stage $::delay_master $x [expr {$y + ($stage + 1) * $::row_height}] $net]
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    $feed_net setDoNotTouch 1
    $inst setDoNotTouch $held
}
set stage_delay 33.0
# The first round rounds each lag to the nearest whole stage. The second only corrects, and adds a
# stage only where a region lags by a whole one, so that no region ends past the target: that
# target is the mean over the top's regions, which the first round's stages can take past the
# partitions'. On the layout of 8d80466 the channels' registers, the hops among them, sat 3.5 ps
# from the partitions' mean and 18.7 ps under that target, and a stage to the nearest took them
# 14.6 ps past it.
proc balance_stages {round lag stage_delay} {
    set stages [expr {$lag / $stage_delay}]
    expr {max(0, $round == 0 ? int(round($stages)) : int(floor($stages)))}
}
for {set round 0} {$round < 2} {incr round} {
    set regions [region_latencies]
    set part_mean [partition_arrival]
    set total 0.0
    set count 0
    dict for {region figures} $regions {
        lassign $figures mean number
        set total [expr {$total + $mean * $number}]
        incr count $number
    }
    set top_mean [expr {$total / $count}]
    set target [expr {max($part_mean, $top_mean)}]
    puts [format "clock balance round %d: partition registers %.1f ps, top registers %.1f ps, target %.1f ps" \
        $round $part_mean $top_mean $target]
    set changed 0
    set stages [balance_stages $round [expr {$target - $part_mean}] $stage_delay]
    if {$stages > 0} {
        foreach inst $partitions {
            add_delay_chain clk_part_[$inst getName] clk_delay_[$inst getName]_$round $stages
        }
        set changed 1
    }
    dict for {region figures} $regions {
        lassign $figures mean number
        set stages [balance_stages $round [expr {$target - $mean}] $stage_delay]
        puts [format "  %s: %d registers at %.1f ps, %d delay stages" $region $number $mean $stages]
        if {$stages <= 0} continue
        add_delay_chain clk_logic_$region clk_delay_${region}_$round $stages
        set changed 1
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

# Useful skew
# The input slices of the arbiters of partitions 0 and 1 take words from the south strip's hops,
# 300 to 420 um away, and missed setup by up to 53 ps, with their clock 80 ps ahead of the hops'
# read pointers, while their own outputs had 90 and 300 ps to spare. Their registers are clocked one delay buffer
# later, an LVT one, since with the RVT buffer (33 ps) they were the latest registers of the
# block, 0.9 ps over the 650 ps insertion limit. The link switch's reset register, whose loads
# span both strips, missed setup by 10 ps at the hops' far read pointers, so it is clocked from
# one level higher in its tree.
proc delay_registers {pattern prefix master} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set iterm [$inst findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    if {[dict size $groups] == 0} { error "useful skew: no register matches $pattern" }

    # A delay buffer drives at most eight registers, since one driving a whole leaf left 98 ps
    # of clock slew.
    set index 0
    dict for {net_name iterms} $groups {
        set sinks [lsort -integer -index 0 [lmap iterm $iterms {
            concat [centre_of [[$iterm getInst] getBBox]] [list $iterm]
        }]]
        for {set first 0} {$first < [llength $sinks]} {incr first 8} {
            set group [lrange $sinks $first [expr {$first + 7}]]
            set x 0
            set y 0
            foreach sink $group {
                incr x [lindex $sink 0]
                incr y [lindex $sink 1]
            }
            set count [llength $group]
            set net [add_buffer ${prefix}_$index $master [expr {$x / $count}] [expr {$y / $count}] [$::block findNet $net_name]]
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr index
        }
    }
    puts "useful skew: $pattern, $index delay buffers on [dict size $groups] leaves"
}
proc advance_register {name} {
    set clock_pin [[$::block findInst $name] findITerm CLK]
    set net [$clock_pin getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL"} { error "useful skew: $name hangs from a cell without input A" }
        $clock_pin disconnect
        $clock_pin connect [$input getNet]
        puts "useful skew: $name moved ahead of [[$iterm getInst] getName]"
    }
}
delay_registers {u_link_switch.g_part\[[01]\].u_middle.entry_data*} clk_skew_middle [$db findMaster BUFx4_ASAP7_75t_L]
advance_register {switch_rst_n$_DFF_P_}
detailed_placement
estimate_parasitics -placement


set_dont_touch [get_cells $hand_buffers]
report_to cts_balance.rpt {
    puts [format "partition registers %.1f ps, of which %.1f ps inside the partition (SS, late)" [partition_arrival] $part_latency]
    dict for {region figures} [region_latencies] {
        puts [format "%-9s %5d registers at %.1f ps" $region {*}[lreverse $figures]]
    }
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_scan_enable
tighten_ingest_hold $::env(TOP_INGEST_HOLD_MARGIN)
tighten_output_hold $::env(TOP_OUTPUT_HOLD_MARGIN)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_to cts_clock.rpt {
    report_clock_skew -digits 1
    report_clock_latency -digits 1
    report_check_types -max_slew -violators -digits 1
}
report_to cts_setup.rpt { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 }
report_to cts_summary.rpt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay min -corner SS -format end -digits 1
    report_checks -path_delay min -corner FF -format end -digits 1
    report_design_area
}

save_stage 6_cts
