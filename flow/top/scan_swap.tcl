# oilbird_ctm scan: every plain flop becomes its scan twin

source flow/top/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# Synchronizer stages keep the plain flop, so that no chain passes through a crossing.
set skip_patterns $::env(TOP_SCAN_SKIP)

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([RL])$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    set keep 0
    foreach pattern $skip_patterns {
        if {[string match $pattern $name]} { set keep 1 }
    }
    if {$keep} {
        incr skipped
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} { error "no scan twin for $master_name" }

    # Swap by hand: the twin has two pins more, which swapMaster does not allow.
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $skipped synchronizer stages kept"
if {$swapped == 0} { error "no flop was swapped" }

save_stage 2_scan
