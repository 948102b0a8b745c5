# Views of the routed top for chip integration: LEF, and Liberty of one corner a session

source flow/top/setup.tcl
read_db $build/final/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final/$::env(TOP).spef

set out $build/abstract
file mkdir $out
write_timing_model -library_name oilbird_ctm_$corner -cell_name oilbird_ctm $out/oilbird_ctm_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/oilbird_ctm.lef
}
