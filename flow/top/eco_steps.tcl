# Steps of the ECOs on the routed top, shared by the base's last setup rounds and the flight ECO

# The flow's own extraction read up to 28 ps less slew than sign-off on the long hops between
# the strips (rebuffer17862/A, 62.8 against 90.5 ps), and 23 ps more setup slack. The ECOs
# therefore time on OpenROAD's extraction of a DEF written for the purpose, with the vias'
# resistance that sign-off also counts, and that agrees with sign-off to a tenth of a picosecond.
proc extract_by_openroad {} {
    file mkdir $::build/extract
    set ::env(EXTRACT_DEF) $::build/extract/$::env(TOP).def
    set ::env(EXTRACT_SPEF) $::build/extract/$::env(TOP).spef
    write_def $::env(EXTRACT_DEF)
    exec openroad -no_splash -exit -threads $::env(THREADS) flow/top/extract.tcl > $::build/logs/extract.log 2>@1
    foreach corner {SS FF} { read_spef -corner $corner $::env(EXTRACT_SPEF) }
}

# Instances by name, with cell, place and status
proc instance_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $state
}

# Hold is repaired only if an end misses the margin, as in the partition, because the repair
# would also pad every end that meets it narrowly. Returns the worst hold slack found.
proc repair_hold_misses {margin} {
    set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
    if {$worst < $margin} {
        repair_timing -hold -hold_margin $margin
    }
    return $worst
}

# Slew repair sizes down the drivers of the nets that it buffers. On the first try that cost
# 125 ps of setup (load_slew33572, a BUFx12f on the middle channel, became a BUFx2), so cells
# that drive a path within the given slack of failing keep their size while it runs. Returns them.
proc keep_critical_drivers {slack} {
    set kept {}
    foreach pin [get_pins -hierarchical -filter "direction==output"] {
        if {[get_property $pin slack_max] > $slack} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend kept $inst
    }
    return $kept
}

# Legalizes the cells that changed since the state given, with every other cell locked, and
# routes their nets anew. Returns the number of nets rerouted.
proc route_changes {block before drc_report} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location status
        if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # The touched nets lose their wires, so that the router lays them anew from the new guides.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location status
            if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $::build/reports/congestion.rpt

    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    return [dict size $touched]
}

# Cells that an ECO leaves as they are: partitions, regfiles and every cell that drives a clock
# net (the trunk, the copied clock gates and the branch buffers), and registers if asked
proc frozen_cells {block with_registers} {
    set frozen {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ($with_registers && [$master isSequential])} { lappend frozen $inst }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend frozen [$iterm getInst] }
        }
    }
    lmap inst [lsort -unique $frozen] { if {[$inst isDoNotTouch]} continue; set inst }
}

# Each data net over its slew limit gets a driver of the next larger size of the same threshold
# voltage, and no buffer, since a slew repair with buffers after the setup rounds lost 50 ps of
# setup there. A net whose driver is already the largest (a BUFx24 left one 142 ps wire to a
# single load on one layout) gets one buffer of the driver's kind halfway to its loads. Returns
# the cells resized and added.
proc split_slow_net {driver net master} {
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set xs {}
    set ys {}
    foreach pin [concat [list $driver] $loads] {
        lassign [sta::pin_location $pin] x y
        lappend xs [expr {$x * 1e6}]
        lappend ys [expr {$y * 1e6}]
    }
    set x [expr {([::tcl::mathfunc::min {*}$xs] + [::tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([::tcl::mathfunc::min {*}$ys] + [::tcl::mathfunc::max {*}$ys]) / 2.0}]
    insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] -buffer_name slew_split
}

proc upsize_slew_drivers {} {
    with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
    set resized {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} { error "slew repair: no pin $pin_name" }
        set net [get_nets -of_objects $pin]
        set db_net [[ord::get_db_block] findNet [string map [list "\[" "\\\[" "\]" "\\\]"] [get_full_name $net]]]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} continue
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        set name [get_name $master]
        set suffix [lindex [split $name _] end]
        set area [get_property $master area]
        set best ""
        foreach candidate [sta::find_equiv_cells $master] {
            set candidate_name [get_name $candidate]
            if {[lindex [split $candidate_name _] end] ne $suffix} continue
            if {[string match {*x1p*} $candidate_name] || [string match {*xp*} $candidate_name]} continue
            set candidate_area [get_property $candidate area]
            if {$candidate_area <= $area} continue
            if {$best eq "" || $candidate_area < [get_property $best area]} { set best $candidate }
        }
        if {[lsearch -exact $resized [get_full_name $cell]] >= 0} continue
        if {$best eq ""} {
            # Both halves are also held to M6 and M7. On the layout of the fourth closure pass the
            # half that crossed partition 2 (148 um, from a BUFx24) ran partly on M4 and M5 and
            # reached 139 ps.
            set buffer [split_slow_net $driver $net $name]
            hold_net_layers M6-M7 [list $net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]]
            lappend resized [get_full_name $buffer]
            continue
        }
        replace_cell $cell [get_name $best]
        lappend resized [get_full_name $cell]
    }
    return $resized
}

# Hold buffers that the clock tree and global route stages put on a path that now misses setup,
# where the hold slack through them stays over keep ps without them. The stages before routing
# time the input ports' hold from another reference register than the routed layout does: on
# one layout they left five hold buffers (about 150 ps at SS) on out2_ready, whose routed hold
# slack was then 56 ps at FF. Each removal is timed before the next. Returns the count.
proc remove_surplus_hold_buffers {setup_below keep} {
    set removed 0
    foreach cell [get_cells -quiet hold*] {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set setup [get_property $output slack_max]
        if {![string is double -strict $setup] || $setup >= $setup_below} continue
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set hold [get_property $input slack_min]
        if {![string is double -strict $hold] || $hold < $keep} continue
        remove_buffers $cell
        incr removed
    }
    return $removed
}

# Registers at either end of a path that misses setup take the SLVT flavour of their flop. It has
# the same footprint and pins, so no wire changes. Synthesis leaves every top register RVT or
# LVT, and timing repair may not swap flops, since their scan twins are kept from it. On the
# layout of the third closure pass this took setup from -18.8 to -14.9 ps and the total from
# -293 to -42 ps by swapping 80 flops. Returns the count.
proc speed_up_registers {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} continue
            if {![regexp {^(SDFHx\d_ASAP7_75t_)[RL]$} [[$inst getMaster] getName] -> stem]} continue
            $inst swapMaster [$db findMaster ${stem}SL]
            incr swapped
        }
    }
    return $swapped
}

# Registers that take data from a core port or drive one, scan chain ends included
proc core_port_registers {} {
    set ports [get_ports -quiet {out*_ready out*_valid out*_data[*] out*_last out*_pol[*] out*_tile[*] out*_fill[*]
                                 out0_status scan_in[*] scan_out[*]}]
    set registers [dict create]
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -trace_arcs all]
        } else {
            set pins [get_fanin -to $port -startpoints_only -trace_arcs all]
        }
        foreach pin $pins {
            set inst [$pin instance]
            if {[get_property $inst is_macro] || [get_property $inst is_hierarchical]} continue
            set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
            if {[llength $clock_pin] != 1} continue
            if {[lmap clock [get_property $clock_pin clocks] { get_name $clock }] ne {clk_core}} continue
            dict set registers [get_full_name $inst] $clock_pin
        }
    }
    return $registers
}

# Port registers clocked more than the given bound ahead of the mean clock arrival get a delay
# buffer on their clock pin. Sign-off holds them within 35.45 ps of the mean, and on the layouts
# of the third and fourth closure passes the earliest were scan chain ends (41 to 44 ps ahead),
# which the tree builder balances like any other register. Returns the registers delayed.
proc delay_early_port_registers {bound master} {
    source flow/clock_arrival.tcl
    set mean [mean_register_latency clk_core SS]
    set delayed {}
    dict for {name clock_pin} [core_port_registers] {
        set arrival [late_arrival clk_core [get_full_name $clock_pin] SS]
        if {$arrival >= $mean - $bound} continue
        lassign [sta::pin_location $clock_pin] x y
        set buffer [insert_buffer -buffer_cell $master -load_pins $clock_pin \
            -location [list [expr {$x * 1e6}] [expr {$y * 1e6}]] -buffer_name clk_port_delay]
        puts [format "port register %s at %.1f ps, mean %.1f ps, delayed by %s" $name $arrival $mean [get_full_name $buffer]]
        lappend delayed $name
    }
    return $delayed
}

# Port registers clocked more than the given bound after the mean arrival of the port registers
# move their clock pin to the input of their leaf buffer. Sign-off holds every port register
# within 35.45 ps of that mean, and on the layout of 076cf6f it read a scan chain end in a hop,
# u_link_switch.g_hop[2].u_hop.entry_word[2][10], at 610.1 ps against a mean of 565.1 ps at SS.
# A register behind a clock gate stays where it is. Returns the registers advanced.
proc advance_late_port_registers {bound} {
    source flow/clock_arrival.tcl
    set block [ord::get_db_block]
    set arrivals [dict create]
    dict for {name clock_pin} [core_port_registers] {
        dict set arrivals $name [late_arrival clk_core [get_full_name $clock_pin] SS]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set advanced {}
    dict for {name arrival} $arrivals {
        if {$arrival <= $mean + $bound} continue
        set clock_pin [[$block findInst $name] findITerm CLK]
        set leaf ""
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
        }
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts [format "port register %s at %.1f ps, mean %.1f ps, not advanced: no leaf buffer" $name $arrival $mean]
            continue
        }
        # Both nets lose their wires, so that the router lays them anew.
        set leaf_net [$clock_pin getNet]
        set parent_net [[$leaf findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent_net
        foreach net [list $leaf_net $parent_net] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts [format "port register %s at %.1f ps, mean %.1f ps, moved ahead of %s" $name $arrival $mean [$leaf getName]]
        lappend advanced $name
    }
    return $advanced
}

# A port budget of the constraints, read from the file, so that a margin on it follows the file
proc port_budget {file pattern} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line $pattern $text -> budget]} { error "no port budget matching '$pattern' in $file" }
    return $budget
}

# The port budgets start from the register that the constraints' mean-arrival procedure picks,
# and each session picks its own. Sign-off times setup in a session of the slow corner alone and
# hold in one of the fast corner alone, while the finish stage holds both corners and picks the
# register nearest the mean at both: on the layout of cea84fc its pick arrived 32 ps before
# sign-off's at SS, and out3_ready's setup read +0.9 ps here against -30.8 ps at sign-off. The
# last block therefore takes the register nearest the mean at the corner of each check, as
# sign-off does, and still repairs the output ports' setup and out*_ready's hold as if each
# budget were margin ps tighter, for what the two extractions leave apart.
proc reference_at {clock corner} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} { error "no clock arrivals of $clock at $corner" }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked {}
    dict for {pin latency} $pins {
        lappend ranked [list [expr {abs($latency - $mean)}] [get_full_name $pin] $pin]
    }
    set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts [format "port reference at %s: %s" $corner [lindex $chosen 1]]
    return [list -clock $clock -reference_pin [lindex $chosen 2]]
}

proc tighten_output_setup {margin reference} {
    set budget [port_budget $::env(TOP_SDC) {set_output_delay \{\*\}\$core_outside -max (\d+) \$port_outputs}]
    set_output_delay {*}$reference -max [expr {$budget + $margin}] \
        [get_ports {out*_valid out*_data[*] out*_last out*_pol[*] out*_tile[*] out*_fill[*] out0_status}]
}

proc tighten_ready_setup {margin reference} {
    set budget [port_budget $::env(TOP_SDC) {set_input_delay \{\*\}\$core_outside -max (\d+) \[get_ports out\*_ready\]}]
    set_input_delay {*}$reference -max [expr {$budget + $margin}] [get_ports out*_ready]
}

proc tighten_ready_hold {margin reference} {
    set_input_delay {*}$reference -min [expr {-$margin}] [get_ports out*_ready]
}

# Clock pins of registers, gates and blocks whose slew at SS exceeds the bound get a buffer
# halfway between their leaf driver and them. On the layout of b20dc47 the tree left
# u_reset.ingest_write_rst_n 80 um from its leaf buffer, at 75.4 ps at SS and 66.4 ps at TT,
# where sign-off allows 60 ps at TT. Returns the buffers added.
proc split_slow_clock_sinks {bound master} {
    set block [ord::get_db_block]
    set added {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set slow {}
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} continue
            if {[$iterm isOutputSignal]} { set driver $pin; continue }
            set inst_master [[$iterm getInst] getMaster]
            if {!([$inst_master isSequential] || [$inst_master isBlock])} continue
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $bound} { lappend slow $pin }
        }
        if {$driver eq "" || [llength $slow] == 0} continue
        set xs {}
        set ys {}
        foreach pin $slow {
            lassign [sta::pin_location $pin] x y
            lappend xs [expr {$x * 1e6}]
            lappend ys [expr {$y * 1e6}]
        }
        set n [llength $slow]
        lassign [sta::pin_location $driver] dx dy
        set x [expr {($dx * 1e6 + [::tcl::mathfunc::double [expr [join $xs +]]] / $n) / 2.0}]
        set y [expr {($dy * 1e6 + [::tcl::mathfunc::double [expr [join $ys +]]] / $n) / 2.0}]
        set buffer [insert_buffer -buffer_cell $master -load_pins $slow -location [list $x $y] -buffer_name clk_sink_split]
        set db_buffer [$block findInst [get_full_name $buffer]]
        [[$db_buffer findITerm Y] getNet] setSigType CLOCK
        $db_buffer setDoNotTouch 1
        puts [format "clock net %s: %d pins over %.0f ps split by %s" [$net getName] $n $bound [get_full_name $buffer]]
        lappend added [get_full_name $buffer]
    }
    return $added
}
