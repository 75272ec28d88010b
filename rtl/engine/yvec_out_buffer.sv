// Two-entry result buffer with the vec_out handshake and the start credit.
module yvec_out_buffer (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               test_mode,
  input  logic               vector_start,
  output logic               has_room,
  input  logic               push,
  input  logic [7:0][15:0]   push_data,
  input  logic               push_first,
  output logic               vec_out_valid,
  input  logic               vec_out_ready,
  output logic [7:0][15:0]   vec_out_data,
  output logic               vec_out_first
);

  logic [1:0]          reserved;   // vectors started and not yet taken from the buffer
  logic                pop;
  logic                load_head;
  logic                load_tail;
  logic                tail_valid;
  logic [7:0][15:0]    tail_data;
  logic                tail_first;
  logic                clk_head;
  logic                clk_tail;

  assign pop = vec_out_valid & vec_out_ready;

  // START CREDIT
  // A vector starts only when its result has a place, counting the ones still in the pipeline.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(vector_start) - 2'(pop);
    end
  end

  assign has_room = (reserved != 2'd2);

  // ENTRY CONTROL
  // The head entry drives the outputs. The tail entry moves into it when the head is taken.
  assign load_head = (pop & tail_valid) | (push & (~vec_out_valid | (pop & ~tail_valid)));
  assign load_tail = push & vec_out_valid & (~pop | tail_valid);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      vec_out_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      vec_out_valid <= (vec_out_valid & ~(pop & ~tail_valid)) | load_head;
      tail_valid <= (tail_valid & ~pop) | load_tail;
    end
  end

  // ENTRIES
  yvec_clock_gate u_head_gate (
    .clk       (clk_core),
    .enable    (load_head),
    .test_mode (test_mode),
    .clk_gated (clk_head)
  );

  yvec_clock_gate u_tail_gate (
    .clk       (clk_core),
    .enable    (load_tail),
    .test_mode (test_mode),
    .clk_gated (clk_tail)
  );

  always_ff @(posedge clk_head or negedge rst_core_n) begin
    if (!rst_core_n) begin
      vec_out_data <= '0;
      vec_out_first <= 1'b0;
    end else if (tail_valid) begin
      vec_out_data <= tail_data;
      vec_out_first <= tail_first;
    end else begin
      vec_out_data <= push_data;
      vec_out_first <= push_first;
    end
  end

  always_ff @(posedge clk_tail or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tail_data <= '0;
      tail_first <= 1'b0;
    end else begin
      tail_data <= push_data;
      tail_first <= push_first;
    end
  end

endmodule
