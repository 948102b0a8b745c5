# ctm_partition flight revision, scan shift mode (ps, fF)

source constraints/ctm_partition_shift.sdc

# core_clk at the shift rate
# Aging and total-dose derating of the flight lot widen the hold window to 10 ps.
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# design rules
# Flight limit on data nets, since the derated cells switch slower. Clock paths keep their 90 ps.
set_max_transition 90 [current_design]
