# oilbird_ctm, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_ingest -period 800 [get_ports clk_ingest]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Mode
# Scan shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The regfiles come with a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Design rules
set_max_transition 120 [current_design]
set_max_transition -clock_path 90 [all_clocks]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Ingest links
set ingest_outside [at_mean_arrival clk_ingest]
set ingest_inputs [get_ports {ingest*_valid ingest*_data[*] ingest*_last}]
set_input_delay {*}$ingest_outside -max 440 $ingest_inputs
set_input_delay {*}$ingest_outside -min 0 $ingest_inputs
set_output_delay {*}$ingest_outside -max 440 [get_ports ingest*_ready]
set_output_delay {*}$ingest_outside -min 0 [get_ports ingest*_ready]

# Output ports
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 285 [get_ports out*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out*_ready]
set port_outputs [get_ports {out*_valid out*_data[*] out*_last out*_pol[*] out*_tile[*] out*_fill[*] out0_status}]
set_output_delay {*}$core_outside -max 285 $port_outputs
set_output_delay {*}$core_outside -min 0 $port_outputs

# Resets
# Both reset pins are asserted asynchronously and reach only the reset synchronizers. Their delay is bounded
# to one core period, so that an assertion is seen in both domains within a cycle.
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_core_n rst_ingest_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ingest_n}]
# The reset pins have no clock of their own; an input delay of zero on the core clock only
# keeps them from reading as unconstrained, and the bound above is what times them.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_ingest_n}]

# Scan ports
# The chains carry no data in this mode, so their ports get a nominal 10 ps outside and the
# tester's share is left to the shift mode. Chains 0 to 66 shift on the core clock, 67 and 68 on
# the ingest clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 10 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 10 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ingest_outside -max 10 [get_ports {scan_in[67] scan_in[68]}]
set_input_delay {*}$ingest_outside -min 0 [get_ports {scan_in[67] scan_in[68]}]
set_output_delay {*}$ingest_outside -max 10 [get_ports {scan_out[67] scan_out[68]}]
set_output_delay {*}$ingest_outside -min 0 [get_ports {scan_out[67] scan_out[68]}]
# The north partitions' scan pins lie some 550 um of buffered wire from the south edge, round the
# partition. Scan ports carry data only while scan_en is high, so here they get two cycles.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 2 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[*]}]

# Clock domain crossings
# Ingest to core: Gray-coded counts cross into two-flop synchronizers, and the FIFO words that they guard
# are read only after the count shows them written. The bound keeps a count's bits within one core period
# of each other, and hold does not apply to a capture that the synchronizer resolves.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_ingest] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ingest] -to [get_clocks clk_core]
# Core to ingest: only Gray-coded counts cross, under the same rule.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingest]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingest]
