# Bare input ports: the top's finish stage ran this at 967396d (release 1.0), where it buffered two ports; no stage sources it since

# Input ports whose net reaches logic, a regfile or a partition without a buffer get one beside
# the port. The partitions' scan inputs are joined to the ports after the port buffers are made,
# and the timing repair buffers most of them, but on the layout of b20dc47 scan_in[35] and
# scan_in[47] ran straight to their partitions' pins. Returns the buffers added.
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
