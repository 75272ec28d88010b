# CLOCK
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TRANSITION LIMITS
# Data nets are held to 0.75 ns and clock nets to 0.5 ns at every corner, below the Liberty
# default of 2.5 ns. The specification derives both (Electrical limits).
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# TEST CONTROLS
# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORTS
# The top gives its scan ports 1.5 ns outside shift mode.
set scan_budget 3.5
source [file join [file dirname [info script]] yvec_engine_ports.sdc]
