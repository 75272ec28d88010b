// Round-robin merge of the engine results onto the output stream.
module yvec_output_merge (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              test_mode,
  input  logic [3:0]        vec_out_valid,
  output logic [3:0]        vec_out_ready,
  input  logic [3:0][127:0] vec_out_data,
  input  logic [3:0]        vec_out_first,
  output logic [127:0]      m_axis_tdata,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [1:0]        m_axis_tid,
  output logic [0:0]        m_axis_tuser
);

  logic [3:0]        landing_load;
  logic [3:0]        landing_drain;
  logic [3:0]        landing_valid;
  logic [3:0]        landing_valid_next;
  logic [3:0]        landing_clock;
  logic [3:0][130:0] landing_word;     // band, first flag and result
  logic [1:0]        last_grant;
  logic [1:0]        winner;
  logic [3:0]        grant;
  logic [1:0]        candidate;
  logic              push;
  logic [130:0]      winner_word;
  logic              take;
  logic              main_free;
  logic              main_load;
  logic [130:0]      main_word;
  logic              main_clock;
  logic              spare_valid;
  logic              spare_load;
  logic [130:0]      spare_word;
  logic              spare_clock;

  // LANDING REGISTERS
  // Each engine gets a one-vector landing register, so vec_out_ready comes from a flop and
  // never waits on the arbiter across the partition boundary.
  assign landing_load = vec_out_valid & vec_out_ready;
  assign landing_valid_next = (landing_valid & ~landing_drain) | landing_load;

  for (genvar engine = 0; engine < 4; engine++) begin : g_landing
    yvec_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (landing_load[engine]),
      .test_mode (test_mode),
      .clk_gated (landing_clock[engine])
    );

    logic [127:0] data;
    logic         first;

    always_ff @(posedge landing_clock[engine]) begin
      data <= vec_out_data[engine];
      first <= vec_out_first[engine];
    end

    assign landing_word[engine] = {2'(engine), first, data};
  end

  // landing state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      landing_valid <= 4'b0000;
      vec_out_ready <= 4'b0000;
    end else begin
      landing_valid <= landing_valid_next;
      vec_out_ready <= ~landing_valid_next;
    end
  end

  // ROUND-ROBIN ARBITER
  // The scan runs from the lowest priority to the highest, so the last match is the first
  // engine after the one served last.
  always_comb begin
    winner = last_grant;
    grant = 4'b0000;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_grant + 2'(step);
      if (landing_valid[candidate]) begin
        winner = candidate;
        grant = 4'b0001 << candidate;
      end
    end
  end

  assign push = (|landing_valid) & ~spare_valid;
  assign landing_drain = push ? grant : 4'b0000;

  // winner select
  always_comb begin
    winner_word = '0;
    for (int engine = 0; engine < 4; engine++) begin
      winner_word = winner_word | ({131{landing_drain[engine]}} & landing_word[engine]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_grant <= 2'd3;
    end else if (push) begin
      last_grant <= winner;
    end
  end

  // OUTPUT SKID BUFFER
  assign take = m_axis_tvalid & m_axis_tready;
  assign main_free = ~m_axis_tvalid | take;
  assign spare_load = push & ~main_free;

  // An emptied main register is loaded with zeros (winner_word is zero without a push), so
  // tdata, tid and tuser are zero whenever tvalid is low.
  assign main_load = main_free & (spare_valid | push | m_axis_tvalid);

  assign main_word = spare_valid ? spare_word : winner_word;

  // spare register
  yvec_clock_gate u_spare_gate (
    .clk       (clk_core),
    .enable    (spare_load),
    .test_mode (test_mode),
    .clk_gated (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_word <= winner_word;
  end

  // main register
  yvec_clock_gate u_main_gate (
    .clk       (clk_core),
    .enable    (main_load),
    .test_mode (test_mode),
    .clk_gated (main_clock)
  );

  always_ff @(posedge main_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m_axis_tid <= 2'd0;
      m_axis_tuser <= 1'b0;
      m_axis_tdata <= '0;
    end else begin
      m_axis_tid <= main_word[130:129];
      m_axis_tuser <= main_word[128];
      m_axis_tdata <= main_word[127:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spare_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      spare_valid <= (spare_valid | push) & ~main_free;
      if (main_free) begin
        m_axis_tvalid <= spare_valid | push;
      end
    end
  end

endmodule
