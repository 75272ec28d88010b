// Holding register that takes the next vector while the current one is issued.
module yvec_holding (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 test_mode,
  input  logic                 vec_in_valid,
  output logic                 vec_in_ready,
  input  logic [7:0][15:0]     vec_in_data,
  input  logic                 vec_in_first,
  input  logic                 vector_start,
  output logic                 holding_valid,
  output logic [7:0][15:0]     holding_data,
  output logic                 holding_first
);

  logic accept;
  logic keep;
  logic clk_load;

  assign accept = vec_in_valid & vec_in_ready;
  assign keep = holding_valid & ~vector_start;

  // HANDSHAKE
  // The ready flop is low during reset, so no vector is taken before the engine runs.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      holding_valid <= 1'b0;
      vec_in_ready <= 1'b0;
    end else begin
      holding_valid <= accept | keep;
      vec_in_ready <= ~accept & ~keep;
    end
  end

  // VECTOR
  yvec_clock_gate u_load_gate (
    .clk       (clk_core),
    .enable    (accept),
    .test_mode (test_mode),
    .clk_gated (clk_load)
  );

  always_ff @(posedge clk_load or negedge rst_core_n) begin
    if (!rst_core_n) begin
      holding_data <= '0;
      holding_first <= 1'b0;
    end else begin
      holding_data <= vec_in_data;
      holding_first <= vec_in_first;
    end
  end

endmodule
