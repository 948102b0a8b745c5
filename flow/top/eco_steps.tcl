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

# A region of the top's tree with a register later than the bound (ps, late arrival at SS) gets
# the delay stage nearest its root (clk_delay_<region>_*) in SLVT. The tree's
# balance took the north region 22.9 ps past the partitions' mean with its third stage, and its
# middle slices and gated branches were the latest registers of the block: with every other step
# below, the latest read 649.6 ps at the end of the finish stage, too close to the limit for the
# flight ECO. The swap took the north region's latest register from 664.5 to 651.0 ps before
# the other steps. One stage only, since every path into the region loses the same time. A stage
# keeps its size and outline, so no net is loaded anew. Returns the stages swapped.
proc speed_up_slow_regions {bound} {
    source flow/clock_arrival.tcl
    set block [ord::get_db_block]
    set db [ord::get_db]
    set late [dict create]
    foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[late_arrival clk_core $name SS] <= $bound} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        set net [[$inst findITerm [lindex [split $name /] end]] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[regexp {^clk_logic_(\w+)$} [$driver getName] -> region]} {
                dict lappend late $region $name
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} { set input [$driver findITerm CLK] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    set swapped {}
    dict for {region pins} $late {
        set stages {}
        foreach inst [$block getInsts] {
            if {[string match clk_delay_${region}_* [$inst getName]]} { lappend stages [$inst getName] }
        }
        foreach stage [lrange [lsort -decreasing $stages] 0 0] {
            set latest [latest_arrival $pins]
            set inst [$block findInst $stage]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster BUFx4_ASAP7_75t_SL]
            $inst setDoNotTouch $held
            puts [format "slow region %s: %d registers up to %.1f ps, %s now BUFx4_ASAP7_75t_SL" \
                $region [llength $pins] $latest $stage]
            lappend swapped $stage
        }
        puts [format "slow region %s: latest register at %.1f ps" $region [latest_arrival $pins]]
    }
    return $swapped
}

# Clock gates above registers clocked later than the bound (ps, late arrival at SS) become SLVT
# cells of the same size and outline, and branch buffers (BUFx6f) on those registers' clock paths
# whose output slews over slew ps at SS become BUFx12f. On the tree after the change to its
# balance, 70 registers other than the middle slices arrived after 650 ps at SS (up to 651.4 ps,
# u_parser0.u_slice), among them link 0's FIFO and slice and a crossbar output's words, and the
# three paths read each passed an RVT clock gate in the north region that took 37 to 40 ps of the
# early arrival. The middle slices of partition 0 hang below a BUFx6f that drove 20 fF at 41.8 ps
# of slew and took 31.5 ps. Returns the cells changed.
proc speed_up_slow_clock_paths {bound slew} {
    source flow/clock_arrival.tcl
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells [dict create]
    foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        if {[late_arrival clk_core [get_full_name $pin] SS] <= $bound} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [string match clk_logic_* [$driver getName]]} break
            set driver_name [$driver getName]
            set master [[$driver getMaster] getName]
            if {[regexp {^(ICGx\d+_ASAP7_75t_)(R|L)$} $master -> stem]} {
                dict set cells $driver_name ${stem}SL
            } elseif {$master eq "BUFx6f_ASAP7_75t_SL" && [string match clkbuf_* $driver_name] \
                          && ![dict exists $cells $driver_name]} {
                if {[get_property [get_pins $driver_name/Y] slew_max] > $slew} {
                    dict set cells $driver_name BUFx12f_ASAP7_75t_SL
                }
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} { set input [$driver findITerm CLK] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    dict for {name master} $cells {
        set inst [$block findInst $name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $master]
        $inst setDoNotTouch $held
        puts "slow clock path: $name now $master"
    }
    return [dict keys $cells]
}

# The middle slices of partitions 0 and 1 take their clock from delay buffers one level below a
# leaf (clk_skew_middle_*, useful skew for their setup from the hops; flow/top/cts.tcl), and the
# depth of the branch above those buffers varies from one tree to the next. The specification
# holds every register's insertion delay within 650 ps: on the layout of 8d80466 and on the next,
# after the change to the tree's balance, the latest middle-slice registers read 652.2 and 664.6 ps
# at SS. A delay buffer whose latest register arrives later than the bound (ps, late, at SS)
# becomes an SLVT cell of its size, or a stronger SLVT cell, the first that brings its registers
# within the bound, or else the faster of the two. With keep given, a cell stands only if each
# of the buffer's registers keeps keep ps of setup slack; with keep empty, the setup rounds that
# follow repair the paths into them (on the tree after the balance change, the latest groups held
# 5 to 13 ps of setup slack, on paths from hop registers whose clock-to-output took 109.5 ps).
# Taking a buffer out was tried: its registers load the net above, and two neighbouring groups
# then rose from 663 to 676 and 679 ps. Returns the buffers changed.
proc speed_up_slow_skew_buffers {bound keep} {
    source flow/clock_arrival.tcl
    set block [ord::get_db_block]
    set db [ord::get_db]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clk_skew_middle_* $name]} continue
        set sinks {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        set latest [latest_arrival $sinks]
        if {$latest <= $bound} continue
        set slack [expr {$keep eq "" ? 1e30 : [worst_data_slack $sinks]}]
        set original [[$inst getMaster] getName]
        # The tree's hand-placed buffers are held against change; this step lifts it for its swap.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set best $original
        set best_latest $latest
        foreach candidate {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
            if {$candidate eq $original} continue
            $inst swapMaster [$db findMaster $candidate]
            set now [latest_arrival $sinks]
            if {$keep ne "" && $slack - ($latest - $now) < $keep} continue
            if {$now < $best_latest} {
                set best $candidate
                set best_latest $now
            }
            if {$now <= $bound} break
        }
        $inst swapMaster [$db findMaster $best]
        $inst setDoNotTouch $held
        if {$best eq $original} {
            puts [format "skew buffer %s: latest register at %.1f ps, kept (setup slack %.1f ps)" $name $latest $slack]
            continue
        }
        puts [format "skew buffer %s: latest register at %.1f ps, now %s, %.1f ps" $name $latest $best $best_latest]
        lappend changed $name
    }
    return $changed
}

# The latest arrival of clk_core at SS over the pins named
proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins { set latest [expr {max($latest, [late_arrival clk_core $pin SS])}] }
    return $latest
}

# The worst setup slack at the data pins of the registers whose clock pins are named; a pin
# without a timed path reads a huge value
proc worst_data_slack {clock_pins} {
    set slack 1e30
    foreach clock_pin $clock_pins {
        set register [file dirname $clock_pin]
        foreach data [get_pins -of_objects [get_cells $register] -filter "direction==input"] {
            if {[get_full_name $data] eq $clock_pin} continue
            set slack [expr {min($slack, [get_property $data slack_max])}]
        }
    }
    return $slack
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

# The output ports' hold from the same reference. The constraints' own pick in the flight ECO's
# session read out3_data[107] 7.2 ps short on the layout of 8d80466, where the base's finish had
# met it from its own pick and sign-off read it 38.0 ps met, and the ECO put 3,618 hold buffers on
# 1,211 output ports, 5.54% of the cells changed against the limit of 4%.
proc tighten_output_hold_at {margin reference} {
    set_output_delay {*}$reference -min [expr {-$margin}] \
        [get_ports {out*_valid out*_data[*] out*_last out*_pol[*] out*_tile[*] out*_fill[*] out0_status}]
}

# Input ports whose net reaches logic, a regfile or a partition without a buffer get one beside
# the port. The partitions' scan inputs are joined to the ports after the port buffers are made,
# and the timing repair buffers most of them, but on the layouts of b20dc47 and of the insertion
# repairs scan_in[35] and scan_in[47] ran straight to their partitions' pins. Returns the buffers
# added.
proc buffer_bare_input_ports {master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set bare 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lappend loads [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set inst_master [$inst getMaster]
            if {[$inst_master isBlock] || ![string match BUF* [$inst_master getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] -buffer_name port_input]
        puts "port [$bterm getName]: [get_full_name $buffer] added"
        lappend added [get_full_name $buffer]
    }
    return $added
}

# Clock-pin slew at the typical corner, read from the last extraction by flow/top/clock_pin_slew.tcl
# in a session of that corner alone, since sign-off reads it there. Returns a dict of the pins
# over the bound and their slew; the report's first line names the worst pin of all.
proc typical_clock_pin_slews {bound report} {
    set ::env(CLOCK_PIN_SLEW_BOUND) $bound
    set ::env(CLOCK_PIN_SLEW_OUT) $::build/reports/$report
    file delete $::env(CLOCK_PIN_SLEW_OUT)
    exec openroad -no_splash -exit -threads $::env(THREADS) flow/top/clock_pin_slew.tcl \
        > $::build/logs/clock_pin_slew.log 2>@1
    set handle [open $::env(CLOCK_PIN_SLEW_OUT)]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {![regexp {^pins (\d+) unread (\d+) worst (\S+) (\S*)$} [lindex $lines 0] -> count unread worst worst_pin]} {
        error "clock pin slew: no summary in $report"
    }
    if {$count == 0 || $unread > 0} { error "clock pin slew: $count pins read, $unread without a slew ($report)" }
    puts "clock pin slew at TT: $count pins, worst $worst ps at $worst_pin"
    set over [dict create]
    foreach line [lrange $lines 1 end] {
        if {![regexp {^over (\S+) (\S+)$} $line -> name slew]} { error "clock pin slew: unread line '$line' in $report" }
        dict set over $name $slew
    }
    return $over
}

# Clock pins of registers, gates and blocks whose slew at the typical corner exceeds the bound
# get a buffer halfway between their leaf driver and them. A bound read at SS with a fixed ratio
# to TT did not hold every pin: the layout of 5c41b97 left u_fifo2.u_consumed_sync.stage1[5]
# under 66 ps at SS and at 60.7 ps at TT, which this reading gives too. Returns the buffers added.
proc split_slow_clock_sinks {bound master report} {
    set block [ord::get_db_block]
    set over [typical_clock_pin_slews $bound $report]
    set nets [dict create]
    dict for {name slew} $over {
        set parts [regexp -inline {^(.*)/([^/]+)$} $name]
        set inst [$block findInst [lindex $parts 1]]
        if {$inst eq "NULL"} { error "clock pin slew: no instance [lindex $parts 1]" }
        set net [[$inst findITerm [lindex $parts 2]] getNet]
        dict lappend nets [$net getName] [sta::find_pin $name]
    }
    set added {}
    dict for {net_name slow} $nets {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
        }
        if {$driver eq ""} { error "clock pin slew: no driver of $net_name" }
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
        puts [format "clock net %s: %d pins over %.0f ps at TT split by %s" $net_name $n $bound [get_full_name $buffer]]
        lappend added [get_full_name $buffer]
    }
    return $added
}
