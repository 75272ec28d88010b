# CLOCKS
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_ring -period 40 [get_ports clk_ring]
create_clock -name clk_ft -period 40 [get_ports clk_ft]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TRANSITION LIMITS
# Data nets are held to 0.75 ns and clock nets to 0.5 ns at every corner, below the Liberty
# default of 2.5 ns. The specification derives both (Electrical limits).
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# TEST CONTROLS
# Shift mode holds both scan controls high.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORTS AND CROSSINGS
# A scan port gets 16 ns of the 40 ns shift period outside the die.
set scan_share 0.4
source [file join [file dirname [info script]] yvec_top_ports.sdc]
source [file join [file dirname [info script]] yvec_top_crossings.sdc]
