# oilbird_ctm power grid: rails to M7 straps over the partitions, and an M8 and M9 mesh under the bumps

source flow/top/setup.tcl
load_stage 2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps stop at the partitions, whose own M6 pins take their place under the M7 straps.
# Each rail has an M7 strap every 5.4 um. With one every 10.8 um the VSS drop at the corner
# regfiles was 2.38% (limit 2.0%): no VSS strap crossed them, so their current ran sideways
# through the M6 straps to the M7 straps beside them. Sign-off's drop script on that layout
# with the grid redrawn read 1.62% (VDD 1.93%) with M7 at 5.4 um. Denser M6 did as well for
# the drop (1.42% at 5.4 um, 1.90% at 7.2 um) but took tracks from the strips' long horizontal
# hops: at global route, with the same clock trees, the worst setup slack was -34 ps with M6 at
# 7.2 um and -12 ps with M7 at 5.4 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.5
set m6_pitch $::env(TOP_M6_PITCH)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2.0 - 0.288}] -pitch $m6_pitch -offset 1.5
set m7_pitch $::env(TOP_M7_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2.0 - 0.544}] -pitch $m7_pitch -offset 2.0

# Bump mesh
# M8 and M9 carry power alone, so their straps stand dense: each rail has a strap every
# strap_pitch on both layers, and a bump pad sits over a crossing of its rail's straps. At 40 um
# between a rail's straps the straps themselves took most of the drop (10.5% at the top). The
# partitions' current crosses up to 15 um of straps to the nearest bump, so the straps are 2 um
# wide, the widest that M8 and M9 take, 1 um apart, the spacing of wide metal.
set bump_pitch $::env(TOP_BUMP_PITCH)
set strap_pitch $::env(TOP_STRAP_PITCH)
set strap_width $::env(TOP_STRAP_WIDTH)
set strap_offset [expr {$strap_pitch / 4.0 - $strap_width / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -pitch $strap_pitch -offset $strap_offset

# Vias above M6 get wider cut pitches than pdngen's default, which break the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Over each partition the M7 straps of the two rails run in pairs 0.656 um apart, one pair every
# 10.8 um, as many as the core grid has. Sign-off's drop analysis draws each partition supply
# pin's current at its middle, so three pairs stand side by side over the middle of the
# partition, where one pair alone took the whole current (five pairs read 0.04% less drop than
# three and took more of M7 from the wires that cross the partition). 0.544 um is the widest strap that
# M7's width table allows.
set part_width [expr {[[[ord::get_db] findMaster ctm_partition] getWidth] / double($dbu)}]
set pair_offset [expr {fmod($part_width / 2.0 - 0.6, 10.8)}]
define_pdn_grid -name partition -macro -cells ctm_partition -voltage_domains CORE \
    -halo [list $::env(TOP_HALO) $::env(TOP_HALO) $::env(TOP_HALO) $::env(TOP_HALO)]
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.656 -pitch 10.8 -offset $pair_offset
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.656 -pitch 4.8 \
    -offset [expr {$part_width / 2.0 - 0.6 - 2.4}] -number_of_straps 2
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.08 0.08}

# Regfiles
# Their supply pins are M4 bars across the macro, so they get M5 straps of their own. Their grid
# has no halo, because with one the rails in the rows beside a regfile got no via up.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

# The bumps are no ports, so the check runs without terminals and only proves each net in one piece.
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals -error_file $build/reports/grid_$net.rpt
}

# Bump points
# Each rail's bumps stand bump_pitch apart in both directions, the two rails' arrays a half pitch
# apart on the diagonal and centred on the die. A bump is a pad of bump_pad um across, so
# sign-off's power sources are every crossing of the rail's M9 and M8 straps under the pad.
proc strap_centres {net layer} {
    set centres {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$layer eq "M9"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            }
        }
    }
    lsort -real -unique $centres
}

# Bump centres along one side of the die: the two rails take turns on a lattice of half the bump
# pitch, centred on the die, so each rail's array is bump_pitch apart. The rails alternate along
# each row and share the rows, so both have a row at the top and the bottom edge. With the rails'
# arrays half a pitch apart on the diagonal, VSS had no bump within 18 um of the regfiles at those
# edges, and its drop there reached 2.5%. Sign-off draws each partition's current at its
# centre (x 114.9 and 325.0 um), and the columns stand bump_shift east of the die's middle, so
# that every partition centre is within 15 um of a VDD column and 5 um of a VSS column (20 and
# 10 um when centred).
proc bump_centres {length rail {shift 0.0}} {
    set step [expr {$::bump_pitch / 2.0}]
    set count [expr {int(floor(($length - $::bump_pad - 2.0 * abs($shift)) / $step)) + 1}]
    set first [expr {($length - ($count - 1) * $step) / 2.0 + $shift}]
    set centres {}
    for {set index $rail} {$index < $count} {incr index 2} {
        lappend centres [expr {$first + $index * $step}]
    }
    return $centres
}

# A bump stands centred on the strap of its rail nearest to its place in the array.
proc nearest {centres value} {
    set best [lindex $centres 0]
    foreach centre $centres {
        if {abs($centre - $value) < abs($best - $value)} { set best $centre }
    }
    return $best
}

set bump_pad $::env(TOP_BUMP_PAD)
set bump_shift $::env(TOP_BUMP_SHIFT)
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set rail_index(VDD) 0
set rail_index(VSS) 1

set sources [open $build/power_sources.toml w]
puts $sources "# bump points of oilbird_ctm: pads of $bump_pad um, $bump_pitch um apart on each rail"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set strap_xs [strap_centres $net M9]
    set strap_ys [strap_centres $net M8]
    set points {}
    set bumps 0
    foreach bump_x [bump_centres $die_width $rail_index($net) $bump_shift] {
        set bump_x [nearest $strap_xs $bump_x]
        foreach bump_y [bump_centres $die_height 0] {
            set bump_y [nearest $strap_ys $bump_y]
            set under 0
            foreach x $strap_xs {
                if {abs($x - $bump_x) > $bump_pad / 2.0 + 0.01} continue
                foreach y $strap_ys {
                    if {abs($y - $bump_y) > $bump_pad / 2.0 + 0.01} continue
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    incr under
                }
            }
            if {$under == 0} { error "no $net strap crossing under the bump at $bump_x $bump_y" }
            incr bumps
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "$net: $bumps bumps, [llength $points] source points"
}
close $sources

save_stage 3_grid
