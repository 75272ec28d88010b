// Last four vectors of the band, newest at lag 0.
module yvec_history (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 test_mode,
  input  logic                 shift,
  input  logic [7:0][15:0]     vector_in,
  output logic [3:0][7:0][15:0] history
);

  logic clk_shift;

  yvec_clock_gate u_shift_gate (
    .clk       (clk_core),
    .enable    (shift),
    .test_mode (test_mode),
    .clk_gated (clk_shift)
  );

  always_ff @(posedge clk_shift or negedge rst_core_n) begin
    if (!rst_core_n) begin
      history <= '0;
    end else begin
      history <= {history[2:0], vector_in};
    end
  end

endmodule
