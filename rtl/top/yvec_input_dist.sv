// Input skid buffer and band distribution of the sample stream.
module yvec_input_dist (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [1:0]   s_axis_tid,
  input  logic [0:0]   s_axis_tuser,
  output logic [3:0]   vec_in_valid,
  input  logic [3:0]   vec_in_ready,
  output logic [127:0] vec_in_data,
  output logic         vec_in_first,
  output logic [3:0][1:0] vec_in_backlog
);

  logic              push;
  logic              pop;
  logic              offer_taken;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clock;
  logic [1:0][127:0] entry_data;
  logic [1:0][1:0]   entry_band;
  logic [1:0]        entry_first;
  logic              offer_clock;

  // HANDSHAKES
  assign push = s_axis_tvalid & s_axis_tready;
  assign offer_taken = |(vec_in_valid & vec_in_ready);
  assign pop = (count != 2'd0) & (~|vec_in_valid | offer_taken);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // SKID BUFFER
  assign entry_load[0] = push & ~write_pointer;
  assign entry_load[1] = push & write_pointer;

  // entry registers
  for (genvar index = 0; index < 2; index++) begin : g_entry
    yvec_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (entry_load[index]),
      .test_mode (test_mode),
      .clk_gated (entry_clock[index])
    );

    logic [127:0] data;
    logic [1:0]   band;
    logic         first;

    always_ff @(posedge entry_clock[index]) begin
      data <= s_axis_tdata;
      band <= s_axis_tid;
      first <= s_axis_tuser[0];
    end

    assign entry_data[index] = data;
    assign entry_band[index] = band;
    assign entry_first[index] = first;
  end

  // s_axis_tready is a flop of its own rather than a decode of count, so that it stays low
  // through reset and rises on the first edge after release.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      s_axis_tready <= (count_next != 2'd2);
    end
  end

  // BACKLOG BY BAND
  // Each engine counts its band's beats in the skid buffer when a switch executes, so that
  // the switch never reaches a vector accepted before it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      vec_in_backlog <= '0;
    end else begin
      for (int band = 0; band < 4; band++) begin
        vec_in_backlog[band] <= vec_in_backlog[band] + 2'(push & (s_axis_tid == 2'(band)))
                              - 2'(pop & (entry_band[read_pointer] == 2'(band)));
      end
    end
  end

  // DISTRIBUTION REGISTER
  yvec_clock_gate u_offer_gate (
    .clk       (clk_core),
    .enable    (pop),
    .test_mode (test_mode),
    .clk_gated (offer_clock)
  );

  // offered beat
  always_ff @(posedge offer_clock) begin
    vec_in_data <= entry_data[read_pointer];
    vec_in_first <= entry_first[read_pointer];
  end

  // A beat waits here for its own engine and holds back every band behind it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      vec_in_valid <= 4'b0000;
    end else if (pop) begin
      vec_in_valid <= 4'b0001 << entry_band[read_pointer];
    end else if (offer_taken) begin
      vec_in_valid <= 4'b0000;
    end
  end

endmodule
