// Band engine: four-tap crosstalk precompensation of one band.
module yvec_engine #(
  parameter int LANES = 7
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         vec_in_valid,
  output logic         vec_in_ready,
  input  logic [127:0] vec_in_data,
  input  logic         vec_in_first,
  input  logic [1:0]   vec_in_backlog,
  output logic         vec_out_valid,
  input  logic         vec_out_ready,
  output logic [127:0] vec_out_data,
  output logic         vec_out_first,
  input  logic         tap_cmd_valid,
  input  logic [1:0]   tap_cmd_op,
  input  logic [2:0]   tap_cmd_set,
  input  logic [2:0]   tap_cmd_victim,
  input  logic [1:0]   tap_cmd_lag,
  input  logic [2:0]   tap_cmd_line,
  input  logic [11:0]  tap_cmd_data,
  output logic         tap_rsp_valid,
  output logic [1:0]   tap_rsp_status,
  output logic [11:0]  tap_rsp_data,
  output logic         ctl_live_valid,
  output logic [2:0]   ctl_live_set,
  output logic         ctl_pending_valid,
  output logic [2:0]   ctl_pending_set
);

  localparam int SLOT_WIDTH = 7 + LANES + 16 + 16 * LANES;
  localparam int SUM_SIDE_WIDTH = 7 + 16;

  // VECTOR START
  logic                   holding_valid;
  logic [7:0][15:0]       holding_data;
  logic                   holding_first;
  logic                   has_room;
  logic                   vector_start;
  logic [3:0][7:0][15:0]  history;

  // ISSUE
  logic                   issue_active;
  logic [7:0]             read_address;
  logic                   command_waiting;
  logic                   vector_live;
  logic [2:0]             vector_set;
  logic                   slot_valid;
  logic [2:0]             slot_victim;
  logic                   slot_first_word;
  logic                   slot_last_word;
  logic [LANES-1:0]       slot_tap_enable;
  logic                   slot_vector_first;
  logic [15:0]            slot_own;
  logic [LANES-1:0][15:0] slot_samples;

  // TAP ACCESS
  logic                   access_valid;
  logic                   access_write;
  logic [7:0]             access_address;
  logic [2:0]             access_lane;
  logic [11:0]            access_data;
  logic [LANES-1:0][11:0] taps;

  // ALIGNED WITH TAP CAPTURE
  logic                   capture_valid;
  logic [2:0]             capture_victim;
  logic                   capture_first_word;
  logic                   capture_last_word;
  logic [LANES-1:0]       capture_tap_enable;
  logic                   capture_vector_first;
  logic [15:0]            capture_own;
  logic [LANES-1:0][15:0] capture_samples;

  // ALIGNED WITH WORD SUM
  logic                   sum_valid;
  logic [2:0]             sum_victim;
  logic                   sum_first_word;
  logic                   sum_last_word;
  logic                   sum_vector_first;
  logic [15:0]            sum_own;

  // ARITHMETIC
  logic [LANES-1:0][27:0] products;
  logic [30:0]            word_sum;
  logic [21:0]            scaled;
  logic                   total_valid;
  logic [2:0]             total_victim;
  logic                   total_vector_first;
  logic [7:0][15:0]       result;
  logic                   result_valid;
  logic                   result_first;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // VECTOR START
  yvec_holding u_holding (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .vec_in_valid  (vec_in_valid),
    .vec_in_ready  (vec_in_ready),
    .vec_in_data   (vec_in_data),
    .vec_in_first  (vec_in_first),
    .vector_start  (vector_start),
    .holding_valid (holding_valid),
    .holding_data  (holding_data),
    .holding_first (holding_first)
  );

  yvec_history u_history (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .shift      (vector_start),
    .vector_in  (holding_data),
    .history    (history)
  );

  // ISSUE
  yvec_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .holding_valid     (holding_valid),
    .holding_first     (holding_first),
    .has_room          (has_room),
    .command_waiting   (command_waiting),
    .vector_live       (vector_live),
    .vector_set        (vector_set),
    .history           (history),
    .vector_start      (vector_start),
    .issue_active      (issue_active),
    .read_address      (read_address),
    .slot_valid        (slot_valid),
    .slot_victim       (slot_victim),
    .slot_first_word   (slot_first_word),
    .slot_last_word    (slot_last_word),
    .slot_tap_enable   (slot_tap_enable),
    .slot_vector_first (slot_vector_first),
    .slot_own          (slot_own),
    .slot_samples      (slot_samples)
  );

  // TAP PORT
  yvec_tap_port #(
    .LANES (LANES)
  ) u_tap_port (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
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
    .ctl_pending_set   (ctl_pending_set),
    .issue_active      (issue_active),
    .vec_in_backlog    (vec_in_backlog),
    .vec_in_valid      (vec_in_valid),
    .holding_valid     (holding_valid),
    .vector_start      (vector_start),
    .vector_first      (holding_first),
    .command_waiting   (command_waiting),
    .vector_live       (vector_live),
    .vector_set        (vector_set),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_lane       (access_lane),
    .access_data       (access_data),
    .taps              (taps)
  );

  // TAP MEMORY
  yvec_tap_ram #(
    .LANES (LANES)
  ) u_tap_ram (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .read_valid     (issue_active),
    .read_address   (read_address),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_lane    (access_lane),
    .access_data    (access_data),
    .taps           (taps)
  );

  // SLOT DATA BESIDE THE SRAM ACCESS
  // Two stages match the pin register and the macro access, so the samples meet their taps
  // at the capture registers.
  yvec_delay #(
    .WIDTH  (SLOT_WIDTH),
    .STAGES (2)
  ) u_slot_delay (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .d          ({slot_valid, slot_victim, slot_first_word, slot_last_word, slot_tap_enable,
                  slot_vector_first, slot_own, slot_samples}),
    .q          ({capture_valid, capture_victim, capture_first_word, capture_last_word,
                  capture_tap_enable, capture_vector_first, capture_own, capture_samples})
  );

  // MULTIPLIERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    yvec_mult_lane u_mult (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .enable     (capture_tap_enable[lane]),
      .sample     (capture_samples[lane]),
      .tap        (taps[lane]),
      .product    (products[lane])
    );
  end

  // WORD SUM
  yvec_adder_tree #(
    .LANES (LANES)
  ) u_adder_tree (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .products   (products),
    .word_sum   (word_sum)
  );

  // Three stages cover the two multiplier stages and the adder tree.
  yvec_delay #(
    .WIDTH  (SUM_SIDE_WIDTH),
    .STAGES (3)
  ) u_word_delay (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .d          ({capture_valid, capture_victim, capture_first_word, capture_last_word,
                  capture_vector_first, capture_own}),
    .q          ({sum_valid, sum_victim, sum_first_word, sum_last_word, sum_vector_first,
                  sum_own})
  );

  // ACCUMULATE AND FINISH
  yvec_accumulate u_accumulate (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .word_valid         (sum_valid),
    .first_word         (sum_first_word),
    .last_word          (sum_last_word),
    .victim             (sum_victim),
    .vector_first       (sum_vector_first),
    .own                (sum_own),
    .word_sum           (word_sum),
    .scaled             (scaled),
    .total_valid        (total_valid),
    .total_victim       (total_victim),
    .total_vector_first (total_vector_first)
  );

  yvec_finish u_finish (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .total_valid        (total_valid),
    .total_victim       (total_victim),
    .total_vector_first (total_vector_first),
    .scaled             (scaled),
    .result             (result),
    .result_valid       (result_valid),
    .result_first       (result_first)
  );

  // OUTPUT BUFFER
  yvec_out_buffer u_out_buffer (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .vector_start  (vector_start),
    .has_room      (has_room),
    .push          (result_valid),
    .push_data     (result),
    .push_first    (result_first),
    .vec_out_valid (vec_out_valid),
    .vec_out_ready (vec_out_ready),
    .vec_out_data  (vec_out_data),
    .vec_out_first (vec_out_first)
  );

endmodule
