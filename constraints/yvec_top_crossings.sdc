# CROSSING BOUND
# One clk_core period, the shortest of the three clocks, bounds every crossing and reset pin.
set crossing_bound 7.5

# RESET PINS
# rst_core_n is released through two-stage synchronizers on clk_core and, as the core reset
# flag of the ring node, on clk_ring. In shift mode it reaches the core registers directly.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on an asynchronous pin.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n is released through a two-stage synchronizer on clk_ring.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_ring_n]
# No hold check on an asynchronous pin.
set_false_path -hold -from [get_ports rst_ring_n]

# rst_ft_n is released through a two-stage synchronizer on clk_ft.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_ft_n]
# No hold check on an asynchronous pin.
set_false_path -hold -from [get_ports rst_ft_n]

# COMMANDS, CLK_RING TO CLK_CORE
set request_register [get_cells u_ring_node.request_reg]
set request_sync [get_pins u_ring_node.u_receiver.u_request_sync.stage1_reg/D]
set command_registers [get_cells u_ring_node.request_command*_reg]

# The request enters the core side through a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_register -to $request_sync
# No hold check into a synchronizer.
set_false_path -hold -from $request_register -to $request_sync

# The command register is loaded on the edge that raises the request and holds until the
# handshake is over. The core side captures it at least two core cycles after the request
# reaches the first synchronizer stage, so one core period is enough for it to settle.
set_max_delay $crossing_bound -ignore_clock_latency -from $command_registers -to [get_clocks clk_core]
# The command is stable when captured and has no hold check.
set_false_path -hold -from $command_registers -to [get_clocks clk_core]

# The ring side reports its flush done, after a core reset, through a two-stage synchronizer.
set flush_done_register [get_cells u_ring_node.flush_done_reg]
set flush_sync [get_pins u_ring_node.u_receiver.u_flush_sync.stage1_reg/D]
set_max_delay $crossing_bound -ignore_clock_latency -from $flush_done_register -to $flush_sync
# No hold check into a synchronizer.
set_false_path -hold -from $flush_done_register -to $flush_sync

# OUTCOMES, CLK_CORE TO CLK_RING
set acknowledge_register [get_cells u_ring_node.acknowledge_reg]
set acknowledge_sync [get_pins u_ring_node.u_queue.u_acknowledge_sync.stage1_reg/D]
set outcome_registers [get_cells u_ring_node.acknowledge_outcome*_reg]

# The acknowledge enters the ring side through a two-stage synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_register -to $acknowledge_sync
# No hold check into a synchronizer.
set_false_path -hold -from $acknowledge_register -to $acknowledge_sync

# The outcome register is loaded on the edge that raises the acknowledge and holds until the
# next command. The outcome table takes it at least two ring cycles (80 ns) after the
# acknowledge reaches the first synchronizer stage.
set_max_delay $crossing_bound -ignore_clock_latency -from $outcome_registers -to [get_clocks clk_ring]
# The outcome is stable when captured and has no hold check.
set_false_path -hold -from $outcome_registers -to [get_clocks clk_ring]
