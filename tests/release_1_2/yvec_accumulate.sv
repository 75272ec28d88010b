// Accumulator over the words of one victim, seeded with the rounded own sample.
module yvec_accumulate (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               word_valid,
  input  logic               first_word,
  input  logic               last_word,
  input  logic [2:0]         victim,
  input  logic               vector_first,
  input  logic signed [15:0] own,
  input  logic signed [30:0] word_sum,
  output logic signed [21:0] scaled,
  output logic               total_valid,
  output logic [2:0]         total_victim,
  output logic               total_vector_first
);

  logic signed [32:0] total;
  logic signed [32:0] base;

  // Own sample times 2^11 plus the rounding constant 2^10.
  assign base = first_word ? {{6{own[15]}}, own, 1'b1, 10'd0} : total;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      total <= '0;
      total_valid <= 1'b0;
      total_victim <= '0;
      total_vector_first <= 1'b0;
    end else begin
      if (word_valid) begin
        total <= base + {{2{word_sum[30]}}, word_sum};
      end
      total_valid <= word_valid & last_word;
      total_victim <= victim;
      total_vector_first <= vector_first;
    end
  end

  // The seed already holds the rounding constant, so the shift gives the rounded value.
  assign scaled = total[32:11];

endmodule
