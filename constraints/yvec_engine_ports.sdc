# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# SPINE INTERFACES
# Every functional pin faces a register in the top's spine about 1 mm away: the distribution
# and tap registers on the way in, the merge and ring node registers on the way out. The top
# spends about 0.4 ns in that register's clock-to-output and about 1 ns on a buffered
# millimetre of Metal4 and Metal5, so it gets a third of the 7.5 ns period (2.5 ns) on either
# side and the engine keeps 5 ns. The reset copy comes from a spine register as well.
set spine_budget 2.5
set spine_inputs [get_ports {rst_core_n vec_in_valid vec_in_data* vec_in_first vec_in_backlog* vec_out_ready tap_cmd_*}]
set spine_outputs [get_ports {vec_in_ready vec_out_valid vec_out_data* vec_out_first tap_rsp_* ctl_*}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# SCAN PORTS
# The chains come from the top's south edge, up to 2 mm away. The mode sets the budget, which
# is the top's own scan budget plus about 2 ns of route.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
