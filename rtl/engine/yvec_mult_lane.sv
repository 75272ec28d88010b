// Signed 16 x 12 multiplier lane over two register stages.
module yvec_mult_lane (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               enable,
  input  logic signed [15:0] sample,
  input  logic        [11:0] tap,
  output logic signed [27:0] product
);

  logic signed [5:0]  tap_high;
  logic signed [6:0]  tap_low;
  logic signed [21:0] partial_high;
  logic signed [21:0] partial_low;
  logic               partial_enable;

  assign tap_high = tap[11:6];
  assign tap_low = {1'b0, tap[5:0]};

  // PARTIAL PRODUCTS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      partial_high <= '0;
      partial_low <= '0;
      partial_enable <= 1'b0;
    end else begin
      partial_high <= sample * tap_high;
      partial_low <= sample * tap_low;
      partial_enable <= enable;
    end
  end

  // FINAL ADD
  // The product is forced to zero while no tap set is live and on padding positions. This is
  // done here and not on the captured tap, because the first stage is the longer one.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product <= '0;
    end else if (partial_enable) begin
      product <= {partial_high, 6'd0} + {{6{partial_low[21]}}, partial_low};
    end else begin
      product <= '0;
    end
  end

endmodule
