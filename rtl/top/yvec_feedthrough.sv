// One register stage of the feed-through bus.
module yvec_feedthrough (
  input  logic         clk_ft,
  input  logic         rst_ft_n,
  input  logic [159:0] data_in,
  output logic [159:0] data_out
);

  always_ff @(posedge clk_ft or negedge rst_ft_n) begin
    if (!rst_ft_n) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
