# Steps of the flow that use the layout tool's own commands and options, shared by the stages

# Clock trees with a slew aim and a skew bound
proc build_clock_trees {max_slew max_skew args} {
    clock_tree_synthesis -max_slew $max_slew -max_skew $max_skew {*}$args
}

# Evens out the routed clock trees against a slew aim, rerouting and extracting as it goes
proc even_routed_clock_trees {max_slew rules} {
    repair_clock_tree -max_slew $max_slew -extract_args [list -ext_model_file $rules]
}

# Setup, hold and electrical repair on the routed design, on extracted wires. Options may add
# a setup margin and more rounds.
proc repair_routed_design {hold_margin slew_margin rules {setup_margin {}} {more {}}} {
    set options {}
    if {$setup_margin ne ""} { lappend options -setup_margin $setup_margin }
    if {$more ne ""} { lappend options -all_gains -more_rounds }
    repair_routed_timing {*}$options -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin 10]
}

# Routing layers held for nets
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Open or broken wiring, as a count
proc wiring_fault_count {} {
    check_wiring
}

# The router's rule check of the finished layout, written to a report
proc write_route_drc {file} {
    detailed_route -check_only -output_drc $file
}

# Parasitics extracted for timing, which the reports then use
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# GDS of the layout, merged with the cells' and blocks' GDS
proc write_layout_gds {technology empty_cells cell_files file} {
    write_gds -tech $technology -allow_empty $empty_cells -cells $cell_files $file
}
