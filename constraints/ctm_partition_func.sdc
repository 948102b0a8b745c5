# ctm_partition, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# design rules
set_max_transition 120 [current_design]
set_max_transition 90 -clock_path [get_clocks core_clk]

# Scan shift is off in functional mode. The shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]

# boundary
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Both sides of every partition port are registered, so the top takes 400 ps of the
# cycle outside and the partition keeps the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
