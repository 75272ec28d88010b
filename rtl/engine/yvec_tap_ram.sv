// Tap memory of two single-port SRAMs with registered pins and tap capture.
module yvec_tap_ram #(
  parameter int LANES = 7
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   read_valid,
  input  logic [7:0]             read_address,
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [7:0]             access_address,
  input  logic [2:0]             access_lane,
  input  logic [11:0]            access_data,
  output logic [LANES-1:0][11:0] taps
);

  localparam int B_LANES = LANES - 4;
  localparam int B_BITS = 12 * B_LANES;

  logic             access_a;
  logic             access_b;

  logic             enable_a;
  logic             read_a;
  logic             write_a;
  logic             enable_b;
  logic             read_b;
  logic             write_b;
  logic [7:0]       address;
  logic [11:0]      write_data;
  logic [LANES-1:0] write_lanes;

  logic [47:0]      din_a;
  logic [47:0]      din_b;
  logic [47:0]      mask_a;
  logic [47:0]      mask_b;
  logic [47:0]      dout_a;
  logic [B_BITS-1:0] dout_b;
  logic [47:B_BITS] dout_b_unused;

  assign access_a = access_valid & (access_lane < 3'd4);
  assign access_b = access_valid & (access_lane >= 3'd4);

  // SRAM PIN REGISTERS
  // These flops use a synchronous reset, so the macro pins change only at a clock edge. An
  // asynchronous clear would reach the pins through the flop's reset arc, which OpenSTA leaves
  // untimed by default.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      enable_a <= 1'b0;
      read_a <= 1'b0;
      write_a <= 1'b0;
      enable_b <= 1'b0;
      read_b <= 1'b0;
      write_b <= 1'b0;
    end else begin
      enable_a <= read_valid | access_a;
      read_a <= read_valid | (access_a & ~access_write);
      write_a <= access_a & access_write;
      enable_b <= read_valid | access_b;
      read_b <= read_valid | (access_b & ~access_write);
      write_b <= access_b & access_write;
    end
  end

  always_ff @(posedge clk_core) begin
    address <= read_valid ? read_address : access_address;
    write_data <= access_data;
    for (int lane = 0; lane < LANES; lane++) begin
      write_lanes[lane] <= (access_lane == 3'(lane));
    end
  end

  // WRITE DATA AND MASK
  // RAM B writes its unused top bits as zero together with any lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_a
    assign din_a[12*lane +: 12] = write_data;
    assign mask_a[12*lane +: 12] = {12{write_lanes[lane]}};
  end

  for (genvar lane = 0; lane < B_LANES; lane++) begin : g_lane_b
    assign din_b[12*lane +: 12] = write_data;
    assign mask_b[12*lane +: 12] = {12{write_lanes[4 + lane]}};
  end

  assign din_b[47:B_BITS] = '0;
  assign mask_b[47:B_BITS] = '1;

  // MACROS
  RM_IHPSG13_1P_256x48_c2_bm_bist u_ram_a (
    .A_CLK       (clk_core),
    .A_MEN       (enable_a),
    .A_WEN       (write_a),
    .A_REN       (read_a),
    .A_ADDR      (address),
    .A_DIN       (din_a),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        (mask_a),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_ram_b (
    .A_CLK       (clk_core),
    .A_MEN       (enable_b),
    .A_WEN       (write_b),
    .A_REN       (read_b),
    .A_ADDR      (address),
    .A_DIN       (din_b),
    .A_DLY       (1'b1),
    .A_DOUT      ({dout_b_unused, dout_b}),
    .A_BM        (mask_b),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // TAP CAPTURE
  // The macro's output is late in the cycle, so the capture flops take it with no logic
  // in front of them.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      taps <= '0;
    end else begin
      taps <= {dout_b, dout_a};
    end
  end

endmodule
