// Sum of the lane products of one word.
module yvec_adder_tree #(
  parameter int LANES = 7
) (
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic [LANES-1:0][27:0]        products,
  output logic signed [30:0]            word_sum
);

  logic [LANES-1:0][30:0] extended;
  logic signed [30:0]     sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign extended[lane] = {{3{products[lane][27]}}, products[lane]};
  end

  always_comb begin
    sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum = sum + extended[lane];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_sum <= '0;
    end else begin
      word_sum <= sum;
    end
  end

endmodule
