# Netlist of the routed top for the equivalence check, with each clock gate's copies joined
#
# The clock tree stage copies each of the top's clock gates once for every cluster of its
# registers. The copies are proved here to take the same clock, enable and test enable as the
# first copy, through buffers alone, and their registers are then hung on the first copy, so
# that the equivalence check sees one gate for each gate of the RTL.

source flow/top/setup.tcl
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# the driving pin or port of a net, behind buffers
proc source_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] { return "port [$port getName]" }
            return "net [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
}

set copies [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_leaf_\d+$} [$inst getName] -> gate] && [string match ICG* [[$inst getMaster] getName]]} {
        dict lappend copies $gate $inst
    }
}
if {[dict size $copies] == 0} { error "no copies of clock gates found" }

set joined 0
dict for {gate instances} $copies {
    set first [lindex $instances 0]
    foreach pin {CLK ENA SE} { set wanted($pin) [source_of [$first findITerm $pin]] }
    set target [[$first findITerm GCLK] getNet]
    foreach copy [lrange $instances 1 end] {
        foreach pin {CLK ENA SE} {
            set found [source_of [$copy findITerm $pin]]
            if {$found ne $wanted($pin)} {
                error "[$copy getName]/$pin comes from $found, the first copy's from $wanted($pin)"
            }
        }
        set net [[$copy findITerm GCLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $copy} continue
            # The finish stage marks its port delay buffers do-not-touch. This netlist is only
            # written for the equivalence check, so the mark is cleared to move their inputs.
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $target
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
        incr joined
    }
    # the gate that is left takes the RTL's instance name
    $first rename $gate
    puts "$gate: [llength $instances] copies from $wanted(CLK), enable $wanted(ENA), test enable $wanted(SE)"
}
puts "copies joined: $joined"
write_verilog $::env(EQUIV_NETLIST)
