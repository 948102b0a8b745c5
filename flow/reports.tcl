# Reports shared by both levels' stages

# Data nets by the worst slew at any of their load pins, against the flight ECO's 85 and 90 ps
proc report_data_slew {path} {
    set worst {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        set net [get_property $pin net]
        if {$net eq ""} continue
        set name [get_full_name $net]
        set slew [get_property $pin slew_max]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    set bins {0 60 70 80 85 90 100 120}
    set histogram [dict create]
    foreach bin $bins { dict set histogram $bin 0 }
    dict for {name slew} $worst {
        set bin 0
        foreach edge $bins { if {$slew >= $edge} { set bin $edge } }
        dict incr histogram $bin
    }
    set file [open $path w]
    puts $file "data nets by worst load slew at SS (ps), [dict size $worst] nets"
    foreach bin $bins {
        puts $file [format "  from %3d: %6d" $bin [dict get $histogram $bin]]
    }
    set over85 0
    set over90 0
    dict for {name slew} $worst {
        if {$slew > 85} { incr over85 }
        if {$slew > 90} { incr over90 }
    }
    puts $file "over 85 ps: $over85"
    puts $file "over 90 ps: $over90"
    set ranked [lsort -real -decreasing -stride 2 -index 1 $worst]
    foreach {name slew} [lrange $ranked 0 19] {
        puts $file [format "  %6.1f  %s" $slew $name]
    }
    close $file
}
