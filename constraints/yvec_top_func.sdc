# CLOCKS
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_ring -period 40 [get_ports clk_ring]
create_clock -name clk_ft -period 10 [get_ports clk_ft]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ft]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TRANSITION LIMITS
# Data nets are held to 0.75 ns and clock nets to 0.5 ns at every corner, below the Liberty
# default of 2.5 ns. The specification derives both (Electrical limits).
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# TEST CONTROLS
# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORTS AND CROSSINGS
# Outside shift mode a scan port gets a fifth of its clock's period.
set scan_share 0.2
source [file join [file dirname [info script]] yvec_top_ports.sdc]
source [file join [file dirname [info script]] yvec_top_crossings.sdc]
