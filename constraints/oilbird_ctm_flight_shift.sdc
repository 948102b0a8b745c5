# oilbird_ctm flight revision, scan shift mode (ps, fF)

source constraints/oilbird_ctm_shift.sdc

# Clocks at the shift rate
# Aging and total-dose derating of the flight lot widen the hold window to 10 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# Design rules
# Flight limit on data nets, since the derated cells switch slower. Clock paths keep their 90 ps.
set_max_transition 90 [current_design]
