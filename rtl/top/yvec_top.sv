// Yeoville-VEC top level with its four band engines.
module yvec_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         clk_ft,
  input  logic         rst_ft_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [28:0]  scan_in,
  output logic [28:0]  scan_out,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [1:0]   s_axis_tid,
  input  logic [0:0]   s_axis_tuser,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [1:0]   m_axis_tid,
  output logic [0:0]   m_axis_tuser,
  input  logic [159:0] ft_in_data,
  output logic [159:0] ft_out_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [31:0]  ring_out_data
);

  // core_reset_n is also sampled as data by the engine reset stage, which is intended.
  // verilator lint_off SYNCASYNCNET
  logic              core_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic              engine_reset_sync_n;
  logic              engine_reset_n;
  logic              ring_reset_n;
  logic              ft_reset_n;
  logic [4:0]        unused_scan_in;

  logic [3:0]        vec_in_valid;
  logic [3:0]        vec_in_ready;
  logic [127:0]      vec_in_data;
  logic              vec_in_first;
  logic [3:0][1:0]   vec_in_backlog;
  logic [3:0]        vec_out_valid;
  logic [3:0]        vec_out_ready;
  logic [3:0][127:0] vec_out_data;
  logic [3:0]        vec_out_first;

  logic [3:0]        tap_cmd_valid;
  logic [1:0]        tap_cmd_op;
  logic [2:0]        tap_cmd_set;
  logic [2:0]        tap_cmd_victim;
  logic [1:0]        tap_cmd_lag;
  logic [2:0]        tap_cmd_line;
  logic [11:0]       tap_cmd_data;
  logic [3:0]        tap_rsp_valid;
  logic [7:0]        tap_rsp_status;
  logic [47:0]       tap_rsp_data;
  logic [3:0]        ctl_live_valid;
  logic [11:0]       ctl_live_set;
  logic [3:0]        ctl_pending_valid;
  logic [11:0]       ctl_pending_set;

  logic [159:0]      ft_middle_data;

  // RESETS
  yvec_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  yvec_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  yvec_reset_sync u_ft_reset_sync (
    .clk       (clk_ft),
    .rst_in_n  (rst_ft_n),
    .test_mode (test_mode),
    .rst_out_n (ft_reset_n)
  );

  // The engines and the core side of the ring node take a reset that is asserted as well as
  // released on a clk_core edge, because their SRAM address and control registers must never
  // change between edges. The flops of this stage are not reset, so the assertion also waits
  // for an edge.
  yvec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_engine_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (engine_reset_sync_n)
  );

  assign engine_reset_n = test_mode ? rst_core_n : engine_reset_sync_n;

  // SAMPLE PATH
  yvec_input_dist u_input_dist (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .vec_in_valid  (vec_in_valid),
    .vec_in_ready  (vec_in_ready),
    .vec_in_data    (vec_in_data),
    .vec_in_first   (vec_in_first),
    .vec_in_backlog (vec_in_backlog)
  );

  // engines, one per band
  yvec_engine u_engine0 (
    .clk_core          (clk_core),
    .rst_core_n        (engine_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:0]),
    .scan_out          (scan_out[5:0]),
    .vec_in_valid      (vec_in_valid[0]),
    .vec_in_ready      (vec_in_ready[0]),
    .vec_in_data       (vec_in_data),
    .vec_in_first      (vec_in_first),
    .vec_in_backlog    (vec_in_backlog[0]),
    .vec_out_valid     (vec_out_valid[0]),
    .vec_out_ready     (vec_out_ready[0]),
    .vec_out_data      (vec_out_data[0]),
    .vec_out_first     (vec_out_first[0]),
    .tap_cmd_valid     (tap_cmd_valid[0]),
    .tap_cmd_op        (tap_cmd_op),
    .tap_cmd_set       (tap_cmd_set),
    .tap_cmd_victim    (tap_cmd_victim),
    .tap_cmd_lag       (tap_cmd_lag),
    .tap_cmd_line      (tap_cmd_line),
    .tap_cmd_data      (tap_cmd_data),
    .tap_rsp_valid     (tap_rsp_valid[0]),
    .tap_rsp_status    (tap_rsp_status[1:0]),
    .tap_rsp_data      (tap_rsp_data[11:0]),
    .ctl_live_valid    (ctl_live_valid[0]),
    .ctl_live_set      (ctl_live_set[2:0]),
    .ctl_pending_valid (ctl_pending_valid[0]),
    .ctl_pending_set   (ctl_pending_set[2:0])
  );

  yvec_engine u_engine1 (
    .clk_core          (clk_core),
    .rst_core_n        (engine_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:6]),
    .scan_out          (scan_out[11:6]),
    .vec_in_valid      (vec_in_valid[1]),
    .vec_in_ready      (vec_in_ready[1]),
    .vec_in_data       (vec_in_data),
    .vec_in_first      (vec_in_first),
    .vec_in_backlog    (vec_in_backlog[1]),
    .vec_out_valid     (vec_out_valid[1]),
    .vec_out_ready     (vec_out_ready[1]),
    .vec_out_data      (vec_out_data[1]),
    .vec_out_first     (vec_out_first[1]),
    .tap_cmd_valid     (tap_cmd_valid[1]),
    .tap_cmd_op        (tap_cmd_op),
    .tap_cmd_set       (tap_cmd_set),
    .tap_cmd_victim    (tap_cmd_victim),
    .tap_cmd_lag       (tap_cmd_lag),
    .tap_cmd_line      (tap_cmd_line),
    .tap_cmd_data      (tap_cmd_data),
    .tap_rsp_valid     (tap_rsp_valid[1]),
    .tap_rsp_status    (tap_rsp_status[3:2]),
    .tap_rsp_data      (tap_rsp_data[23:12]),
    .ctl_live_valid    (ctl_live_valid[1]),
    .ctl_live_set      (ctl_live_set[5:3]),
    .ctl_pending_valid (ctl_pending_valid[1]),
    .ctl_pending_set   (ctl_pending_set[5:3])
  );

  yvec_engine u_engine2 (
    .clk_core          (clk_core),
    .rst_core_n        (engine_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[17:12]),
    .scan_out          (scan_out[17:12]),
    .vec_in_valid      (vec_in_valid[2]),
    .vec_in_ready      (vec_in_ready[2]),
    .vec_in_data       (vec_in_data),
    .vec_in_first      (vec_in_first),
    .vec_in_backlog    (vec_in_backlog[2]),
    .vec_out_valid     (vec_out_valid[2]),
    .vec_out_ready     (vec_out_ready[2]),
    .vec_out_data      (vec_out_data[2]),
    .vec_out_first     (vec_out_first[2]),
    .tap_cmd_valid     (tap_cmd_valid[2]),
    .tap_cmd_op        (tap_cmd_op),
    .tap_cmd_set       (tap_cmd_set),
    .tap_cmd_victim    (tap_cmd_victim),
    .tap_cmd_lag       (tap_cmd_lag),
    .tap_cmd_line      (tap_cmd_line),
    .tap_cmd_data      (tap_cmd_data),
    .tap_rsp_valid     (tap_rsp_valid[2]),
    .tap_rsp_status    (tap_rsp_status[5:4]),
    .tap_rsp_data      (tap_rsp_data[35:24]),
    .ctl_live_valid    (ctl_live_valid[2]),
    .ctl_live_set      (ctl_live_set[8:6]),
    .ctl_pending_valid (ctl_pending_valid[2]),
    .ctl_pending_set   (ctl_pending_set[8:6])
  );

  yvec_engine u_engine3 (
    .clk_core          (clk_core),
    .rst_core_n        (engine_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:18]),
    .scan_out          (scan_out[23:18]),
    .vec_in_valid      (vec_in_valid[3]),
    .vec_in_ready      (vec_in_ready[3]),
    .vec_in_data       (vec_in_data),
    .vec_in_first      (vec_in_first),
    .vec_in_backlog    (vec_in_backlog[3]),
    .vec_out_valid     (vec_out_valid[3]),
    .vec_out_ready     (vec_out_ready[3]),
    .vec_out_data      (vec_out_data[3]),
    .vec_out_first     (vec_out_first[3]),
    .tap_cmd_valid     (tap_cmd_valid[3]),
    .tap_cmd_op        (tap_cmd_op),
    .tap_cmd_set       (tap_cmd_set),
    .tap_cmd_victim    (tap_cmd_victim),
    .tap_cmd_lag       (tap_cmd_lag),
    .tap_cmd_line      (tap_cmd_line),
    .tap_cmd_data      (tap_cmd_data),
    .tap_rsp_valid     (tap_rsp_valid[3]),
    .tap_rsp_status    (tap_rsp_status[7:6]),
    .tap_rsp_data      (tap_rsp_data[47:36]),
    .ctl_live_valid    (ctl_live_valid[3]),
    .ctl_live_set      (ctl_live_set[11:9]),
    .ctl_pending_valid (ctl_pending_valid[3]),
    .ctl_pending_set   (ctl_pending_set[11:9])
  );

  yvec_output_merge u_output_merge (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .test_mode     (test_mode),
    .vec_out_valid (vec_out_valid),
    .vec_out_ready (vec_out_ready),
    .vec_out_data  (vec_out_data),
    .vec_out_first (vec_out_first),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  // RING NODE
  yvec_ring_node u_ring_node (
    .clk_ring          (clk_ring),
    .rst_ring_n        (ring_reset_n),
    .clk_core          (clk_core),
    .rst_core_n        (engine_reset_n),
    .rst_core_pin_n    (rst_core_n),
    .test_mode         (test_mode),
    .ring_in_valid     (ring_in_valid),
    .ring_in_sof       (ring_in_sof),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sof      (ring_out_sof),
    .ring_out_data     (ring_out_data),
    .tap_cmd_valid     (tap_cmd_valid),
    .tap_cmd_op        (tap_cmd_op),
    .tap_cmd_set       (tap_cmd_set),
    .tap_cmd_victim    (tap_cmd_victim),
    .tap_cmd_lag       (tap_cmd_lag),
    .tap_cmd_line      (tap_cmd_line),
    .tap_cmd_data      (tap_cmd_data),
    .tap_rsp_valid     (tap_rsp_valid),
    .tap_rsp_status    (tap_rsp_status),
    .tap_rsp_data      (tap_rsp_data),
    .ctl_live_valid    (ctl_live_valid),
    .ctl_live_set      (ctl_live_set),
    .ctl_pending_valid (ctl_pending_valid),
    .ctl_pending_set   (ctl_pending_set)
  );

  // FEED-THROUGH
  yvec_feedthrough u_ft_south (
    .clk_ft   (clk_ft),
    .rst_ft_n (ft_reset_n),
    .data_in  (ft_in_data),
    .data_out (ft_middle_data)
  );

  yvec_feedthrough u_ft_north (
    .clk_ft   (clk_ft),
    .rst_ft_n (ft_reset_n),
    .data_in  (ft_middle_data),
    .data_out (ft_out_data)
  );

  // SCAN
  // Chains 24 to 28 belong to the top's own flops and are stitched after placement.
  assign scan_out[28:24] = 5'b00000;
  assign unused_scan_in = scan_in[28:24];

endmodule
