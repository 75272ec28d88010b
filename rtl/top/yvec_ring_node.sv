// Register ring node with its command queue, clock-domain crossing and tap bus.
module yvec_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_pin_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [31:0] ring_out_data,
  output logic [3:0]  tap_cmd_valid,
  output logic [1:0]  tap_cmd_op,
  output logic [2:0]  tap_cmd_set,
  output logic [2:0]  tap_cmd_victim,
  output logic [1:0]  tap_cmd_lag,
  output logic [2:0]  tap_cmd_line,
  output logic [11:0] tap_cmd_data,
  input  logic [3:0]  tap_rsp_valid,
  input  logic [7:0]  tap_rsp_status,
  input  logic [47:0] tap_rsp_data,
  input  logic [3:0]  ctl_live_valid,
  input  logic [11:0] ctl_live_set,
  input  logic [3:0]  ctl_pending_valid,
  input  logic [11:0] ctl_pending_set
);

  logic         core_running;   // core pin as seen on clk_ring, low while the core is in reset

  logic         commit;
  logic [26:0]  commit_command;        // {op, band, set, victim, lag, line, tap}
  logic         retire;
  logic [3:0]   retire_mask;
  logic         flush;
  logic         flush_done;
  logic [7:0]   next_sequence;
  logic [2:0]   unretired;
  logic         next_free;
  logic [127:0] outcomes;

  logic         request;
  logic [26:0]  request_command;
  logic         acknowledge;
  logic [18:0]  acknowledge_outcome;   // {result, data}

  logic         issue;
  logic [26:0]  command;
  logic         response_valid;
  logic [1:0]   response_status;
  logic [11:0]  response_data;
  logic [7:0]   engine_status;

  // CORE RESET SEEN FROM THE RING
  yvec_reset_sync u_core_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_core_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_running)
  );

  // RING SIDE
  yvec_ring_port u_port (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .core_running   (core_running),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .commit         (commit),
    .commit_command (commit_command),
    .retire         (retire),
    .retire_mask    (retire_mask),
    .flush          (flush),
    .flush_done     (flush_done),
    .request        (request),
    .next_sequence  (next_sequence),
    .unretired      (unretired),
    .next_free      (next_free),
    .outcomes       (outcomes)
  );

  yvec_cmd_queue u_queue (
    .clk_ring            (clk_ring),
    .rst_ring_n          (rst_ring_n),
    .commit              (commit),
    .commit_command      (commit_command),
    .retire              (retire),
    .retire_mask         (retire_mask),
    .flush               (flush),
    .next_sequence       (next_sequence),
    .unretired           (unretired),
    .next_free           (next_free),
    .outcomes            (outcomes),
    .request             (request),
    .request_command     (request_command),
    .acknowledge         (acknowledge),
    .acknowledge_outcome (acknowledge_outcome)
  );

  // CORE SIDE
  yvec_cmd_receiver u_receiver (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .request             (request),
    .request_command     (request_command),
    .flush_done          (flush_done),
    .acknowledge         (acknowledge),
    .acknowledge_outcome (acknowledge_outcome),
    .issue               (issue),
    .command             (command),
    .response_valid      (response_valid),
    .response_status     (response_status),
    .response_data       (response_data),
    .engine_status       (engine_status)
  );

  yvec_tap_bus u_tap_bus (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .issue             (issue),
    .command           (command),
    .response_valid    (response_valid),
    .response_status   (response_status),
    .response_data     (response_data),
    .engine_status     (engine_status),
    .tap_cmd_valid     (tap_cmd_valid),
    .tap_cmd_op        (tap_cmd_op),
    .tap_cmd_set       (tap_cmd_set),
    .tap_cmd_victim    (tap_cmd_victim),
    .tap_cmd_lag       (tap_cmd_lag),
    .tap_cmd_line      (tap_cmd_line),
    .tap_cmd_data      (tap_cmd_data),
    .tap_rsp_valid     (tap_rsp_valid),
    .tap_rsp_status    (tap_rsp_status),
    .tap_rsp_data      (tap_rsp_data),
    .ctl_live_valid    (ctl_live_valid),
    .ctl_live_set      (ctl_live_set),
    .ctl_pending_valid (ctl_pending_valid),
    .ctl_pending_set   (ctl_pending_set)
  );

endmodule
