# CLOCK
create_clock -name clk_core -period 40 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TRANSITION LIMITS
# Data nets are held to 0.75 ns and clock nets to 0.5 ns at every corner, below the Liberty
# default of 2.5 ns. The specification derives both (Electrical limits).
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# TEST CONTROLS
# Shift mode holds both scan controls high.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORTS
# The top gives its scan ports 16 ns in shift mode.
set scan_budget 18.0
source [file join [file dirname [info script]] yvec_engine_ports.sdc]
