# oilbird_ctm flight revision, functional mode (ps, fF)

source constraints/oilbird_ctm_func.sdc

# Clocks
# Aging and total-dose derating of the flight lot widen the hold window to 10 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# Design rules
# Flight limit on data nets, since the derated cells switch slower. Clock paths keep their 90 ps.
set_max_transition 90 [current_design]
