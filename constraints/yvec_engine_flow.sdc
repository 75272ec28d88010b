# CLOCK
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TRANSITION LIMITS
# Data nets are held to 0.75 ns and clock nets to 0.5 ns at every corner, below the Liberty
# default of 2.5 ns. The specification derives both (Electrical limits).
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# PORTS
# The top gives its scan ports 1.5 ns outside shift mode.
set scan_budget 3.5
source [file join [file dirname [info script]] yvec_engine_ports.sdc]

# TEST CONTROLS
# No case analysis here, so the flow also builds and repairs what only shift mode uses: the
# scan enable tree, the reset bypass and the clock gates' test enable. Both inputs start on
# clk_core, so that every endpoint has a clocked start.
set_input_delay -clock clk_core 0.0 [get_ports {scan_en test_mode}]
# They only change while every clock runs at the 40 ns shift period, so they are bounded to
# half of it instead of being clocked at 7.5 ns.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# Static inputs have no hold check.
set_false_path -hold -from [get_ports {scan_en test_mode}]
