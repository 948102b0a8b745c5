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
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Bump mesh
# Each rail's bumps sit 40 um apart on the M9 straps, where they cross the M8 straps of the same rail.
set bump_pitch $::env(TOP_BUMP_PITCH)
set half_pitch [expr {$bump_pitch / 2.0}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch -offset [expr {$half_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch -offset [expr {$half_pitch / 2}]

# Vias above M6 get wider cut pitches than pdngen's default, which break the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
define_pdn_grid -name partition -macro -cells ctm_partition -voltage_domains CORE \
    -halo [list $::env(TOP_HALO) $::env(TOP_HALO) $::env(TOP_HALO) $::env(TOP_HALO)]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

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
# Written as sign-off's power sources: one point where each M9 strap crosses an M8 strap of its rail.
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

set sources [open $build/power_sources.toml w]
puts $sources "# bump points of oilbird_ctm, $bump_pitch um apart on each rail"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach x [strap_centres $net M9] {
        foreach y [strap_centres $net M8] {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    if {![llength $points]} { error "no bump point on $net" }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "$net: [llength $points] bump points"
}
close $sources

save_stage 3_grid
