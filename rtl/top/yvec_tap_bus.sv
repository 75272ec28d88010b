// Registered tap bus to the four engines and the registers of their responses.
module yvec_tap_bus (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        issue,
  input  logic [26:0] command,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [11:0] response_data,
  output logic [7:0]  engine_status,
  output logic [3:0]  tap_cmd_valid,
  output logic [1:0]  tap_cmd_op,
  output logic [2:0]  tap_cmd_set,
  output logic [2:0]  tap_cmd_victim,
  output logic [1:0]  tap_cmd_lag,
  output logic [2:0]  tap_cmd_line,
  output logic [11:0] tap_cmd_data,
  input  logic [3:0]  tap_rsp_valid,
  input  logic [7:0]  tap_rsp_status,
  input  logic [47:0] tap_rsp_data,
  input  logic [3:0]  ctl_live_valid,
  input  logic [11:0] ctl_live_set,
  input  logic [3:0]  ctl_pending_valid,
  input  logic [11:0] ctl_pending_set
);

  logic [1:0] band;

  assign band = command[24:23];

  // COMMAND
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tap_cmd_valid <= 4'd0;
      tap_cmd_op <= 2'd0;
      tap_cmd_set <= 3'd0;
      tap_cmd_victim <= 3'd0;
      tap_cmd_lag <= 2'd0;
      tap_cmd_line <= 3'd0;
      tap_cmd_data <= 12'd0;
    end else begin
      tap_cmd_valid <= issue ? (4'd1 << band) : 4'd0;
      if (issue) begin
        tap_cmd_op <= command[26:25];
        tap_cmd_set <= command[22:20];
        tap_cmd_victim <= command[19:17];
        tap_cmd_lag <= command[16:15];
        tap_cmd_line <= command[14:12];
        tap_cmd_data <= command[11:0];
      end
    end
  end

  // RESPONSE
  // Only the addressed engine is registered. The band is held for the whole command, so
  // the select is stable when the response arrives.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_valid <= 1'b0;
      response_status <= 2'd0;
      response_data <= 12'd0;
      engine_status <= 8'd0;
    end else begin
      response_valid <= tap_rsp_valid[band];
      response_status <= tap_rsp_status[2*band +: 2];
      response_data <= tap_rsp_data[12*band +: 12];
      engine_status <= {ctl_live_valid[band], ctl_live_set[3*band +: 3],
                        ctl_pending_valid[band], ctl_pending_set[3*band +: 3]};
    end
  end

endmodule
