# Placement of ctm_partition

source flow/partition/setup.tcl
load_stage 4_taps
read_sdc $::env(PART_SDC)
free_scan_enable
set_layout_rules

set db [ord::get_db]
set block [ord::get_db_block]
set density $::env(PART_DENSITY)

# Every switching port gets a buffer of its own, so that no port drives or is driven by logic.
buffer_ports

# first global placement, for the chain order
global_placement -density $density

# clock domain of a flop: its clock net traced back through gates to a port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} { set input [$gate findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# scan chains: a serpentine through bands of 10 um, cut into equal parts
set band_height [expr {10 * [$block getDefUnits]}]
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict set domains $root 1
    set box [$inst getBBox]
    set band [expr {[$box yMin] / $band_height}]
    set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
    lappend flops [list $band $x $inst]
}
if {[dict size $domains] != 1} {
    error "scan flops in [dict size $domains] clock domains: [dict keys $domains]"
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set chains $::env(PART_CHAINS)
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
# An overlong chain is reported here and failed by the floorplan check, so that placement
# and its timing can still be looked at.
if {$length > $::env(PART_CHAIN_MAX)} {
    puts "WARNING: chains of $length flops exceed $::env(PART_CHAIN_MAX)"
}

set report [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        $scan_in connect $previous
    }
    foreach member $members {
        set inst [lindex $member 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [net_of [$inst findITerm QN] "scan_link_[$inst getId]"]
    }

    # The chain's last QN takes over the port buffer that held scan_out low.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set driver ""
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$out_net ne "NULL"} { $scan_out disconnect }
        $scan_out connect $previous
    }
    puts $report "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
if {$length > $::env(PART_CHAIN_MAX)} {
    puts $report "chains of $length flops exceed $::env(PART_CHAIN_MAX)"
}
puts $report "scan flops: $count in [dict size $domains] clock domain [dict keys $domains]"
close $report

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

# Every macro input gets a BUFx2 or stronger driver beside the pin, so that its slew stays
# under the flight limit without a later ECO. The buffers are kept out of repair.
set strong {^BUFx(2|3|4|4f|5|6f|8|10|12|12f|16f|24)_ASAP7}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set pin_buffers {}
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver ne "" && [llength [$net getITerms]] == 2 && [regexp $strong [[[$driver getInst] getMaster] getName]]} continue
        set buffer [odb::dbInst_create $block $buffer_master "macro_in_buf_$added"]
        set buffered [odb::dbNet_create $block "macro_in_net_$added"]
        $iterm disconnect
        $iterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        lappend pin_buffers [list $buffer $iterm]
        incr added
    }
}
puts "macro input buffers added: $added"
if {$added} {
    set_dont_touch [get_cells macro_in_buf_*]
    set_dont_touch [get_nets macro_in_net_*]
}

# cells made by odb get their supplies only from another global_connect
global_connect

# timing-driven placement with the new cells
global_placement -timing_driven -incremental -density $density

# The placer pulls the pin buffers towards their drivers. Each goes back into the channel
# beside its own pin, at the end of the row next to the row's end cap, so that the wire
# to the pin stays short; the legalizer then finds the nearest free site.
set halo [expr {round($::env(PART_HALO) * [$block getDefUnits])}]
set core_box [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
foreach entry $pin_buffers {
    lassign $entry buffer iterm
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set width [[$buffer getMaster] getWidth]
    if {[$pin_box xMin] <= [$macro_box xMin]} {
        set x [expr {[$macro_box xMin] - $halo - 2 * $site_width - $width}]
    } else {
        set x [expr {[$macro_box xMax] + $halo + 2 * $site_width}]
    }
    set y_pin [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y [expr {[$core_box yMin] + (($y_pin - [$core_box yMin]) / $row_height) * $row_height}]
    set x [expr {[$core_box xMin] + (($x - [$core_box xMin]) / $site_width) * $site_width}]
    $buffer setLocation $x $y
}
estimate_parasitics -placement

# Slew is repaired to about 85 ps at SS, under the 120 ps limit, to leave the flight ECO
# its 90 ps.
repair_design -slew_margin $::env(PART_SLEW_MARGIN) -cap_margin 10
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set report_dir $build/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1 > $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

report_data_slew $report_dir/place_slew.rpt

save_stage 5_place
