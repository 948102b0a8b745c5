# Clock arrivals read from the timer, shared by both levels' stages

# Late arrival of the rising edge of a clock at a pin, in ps
# A session of one corner has one scene of its own name, so the corner is not named there.
proc late_arrival {clock pin_name corner} {
    set scene_option {}
    if {[llength [sta::scenes]] > 1} { set scene_option [list -scene $corner] }
    with_output_to_variable text { report_arrival {*}$scene_option -digits 3 [get_pins $pin_name] }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin_name"
    }
    return $late
}

# Mean late latency over the clock pins of the rising-edge registers of a clock, macros left out
proc mean_register_latency {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set total [expr {$total + [late_arrival $clock [get_full_name $pin] $corner]}]
        incr count
    }
    if {$count == 0} { error "no registers on $clock" }
    expr {$total / $count}
}
