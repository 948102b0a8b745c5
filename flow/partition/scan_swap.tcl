# Scan flop swap

source flow/partition/setup.tcl
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# Synchronizer flops stay plain so that no chain can end on their first stage.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} continue
    set name [$inst getName]
    if {[string match -nocase *sync* $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

set report [open $build/reports/scan_swap.rpt w]
puts $report "flops swapped to SDFH: $swapped"
puts $report "synchronizer flops left plain: $kept"
close $report
puts "scan swap: $swapped flops, $kept synchronizer flops left plain"

save_stage 2_scan
