# Revision B0 limits, read after the level's A0 constraints
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
set_max_transition -clock_path 100 [all_clocks]
