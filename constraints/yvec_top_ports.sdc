# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# SAMPLE STREAMS
set core_outside [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tid* s_axis_tuser* m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tid* m_axis_tuser*}]
set_input_delay {*}$core_outside -max 3.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.4 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# FEED-THROUGH
set ft_outside [at_mean_arrival clk_ft]
set_input_delay {*}$ft_outside -max 5.0 [get_ports ft_in_data*]
set_input_delay {*}$ft_outside -min 0.0 [get_ports ft_in_data*]
set_output_delay {*}$ft_outside -max 5.0 [get_ports ft_out_data*]
set_output_delay {*}$ft_outside -min 0.0 [get_ports ft_out_data*]

# REGISTER RING
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# SCAN PORTS
# Bits 0 to 26 shift on clk_core (0 to 23 pass straight to the engines), bit 27 on clk_ring
# and bit 28 on clk_ft. The mode sets the share of the clock's period given outside the die.
foreach {clock first last} {clk_core 0 26 clk_ring 27 27 clk_ft 28 28} {
  set scan_inputs {}
  set scan_outputs {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend scan_outputs [get_ports "scan_out\[$bit\]"]
  }
  set outside [at_mean_arrival $clock]
  set scan_budget [expr {[get_property [get_clocks $clock] period] * $scan_share}]
  set_input_delay {*}$outside -max $scan_budget $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}
