// Shift, saturation and the result vector.
module yvec_finish (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               test_mode,
  input  logic               total_valid,
  input  logic [2:0]         total_victim,
  input  logic               total_vector_first,
  input  logic signed [21:0] scaled,
  output logic [7:0][15:0]   result,
  output logic               result_valid,
  output logic               result_first
);

  logic        in_range;
  logic [15:0] saturated;

  // SATURATION
  assign in_range = (scaled[21:15] == {7{scaled[15]}});
  assign saturated = in_range ? scaled[15:0] : {scaled[21], {15{~scaled[21]}}};

  // RESULT VECTOR
  for (genvar victim = 0; victim < 8; victim++) begin : g_victim
    logic        clk_store;
    logic [15:0] field;

    yvec_clock_gate u_store_gate (
      .clk       (clk_core),
      .enable    (total_valid & (total_victim == 3'(victim))),
      .test_mode (test_mode),
      .clk_gated (clk_store)
    );

    always_ff @(posedge clk_store or negedge rst_core_n) begin
      if (!rst_core_n) begin
        field <= '0;
      end else begin
        field <= saturated;
      end
    end

    assign result[victim] = field;
  end

  // The vector is complete one cycle after its last victim is stored.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      result_valid <= 1'b0;
      result_first <= 1'b0;
    end else begin
      result_valid <= total_valid & (total_victim == 3'd7);
      result_first <= total_vector_first;
    end
  end

endmodule
