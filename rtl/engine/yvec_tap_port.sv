// Tap command port with the live and pending tap sets.
module yvec_tap_port #(
  parameter int LANES = 7
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   tap_cmd_valid,
  input  logic [1:0]             tap_cmd_op,
  input  logic [2:0]             tap_cmd_set,
  input  logic [2:0]             tap_cmd_victim,
  input  logic [1:0]             tap_cmd_lag,
  input  logic [2:0]             tap_cmd_line,
  input  logic [11:0]            tap_cmd_data,
  output logic                   tap_rsp_valid,
  output logic [1:0]             tap_rsp_status,
  output logic [11:0]            tap_rsp_data,
  output logic                   ctl_live_valid,
  output logic [2:0]             ctl_live_set,
  output logic                   ctl_pending_valid,
  output logic [2:0]             ctl_pending_set,
  input  logic                   issue_active,
  input  logic [1:0]             vec_in_backlog,
  input  logic                   vec_in_valid,
  input  logic                   holding_valid,
  input  logic                   vector_start,
  input  logic                   vector_first,
  output logic                   command_waiting,
  output logic                   vector_live,
  output logic [2:0]             vector_set,
  output logic                   access_valid,
  output logic                   access_write,
  output logic [7:0]             access_address,
  output logic [2:0]             access_lane,
  output logic [11:0]            access_data,
  input  logic [LANES-1:0][11:0] taps
);

  localparam int WORDS = (28 + LANES - 1) / LANES;
  localparam int WORD_BITS = (WORDS > 4) ? 3 : 2;
  localparam int SET_BITS = 5 - WORD_BITS;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_SWITCH = 2'd2;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REFUSED_LIVE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED_PENDING = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  logic [1:0]  command_op;
  logic [2:0]  command_set;
  logic [2:0]  command_victim;
  logic [1:0]  command_lag;
  logic [2:0]  command_line;
  logic [11:0] command_data;

  logic        serve;
  logic        bad_address;
  logic        hits_live;
  logic        hits_pending;
  logic [1:0]  status;
  logic        switch_now;
  logic [4:0]  position;
  logic [WORD_BITS-1:0] word;

  logic [2:0]  vectors_waiting;
  logic [2:0]  hold_off;         // vectors that must start before the pending set can go live
  logic [2:0]  hold_off_left;    // the count after this cycle's vector start
  logic        replaces_pending; // a set stays pending through this cycle's vector start
  logic        pending_due;
  logic        start_switch;
  logic        live_valid_after_start;
  logic [2:0]  live_set_after_start;

  logic [2:0]  response_delay;   // one bit per cycle from serve to capture
  logic [1:0]  response_status;
  logic        response_read;
  logic [2:0]  response_lane;

  // COMMAND REGISTER
  // The tap bus sends the next command only after the response, so one register is enough.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_waiting <= 1'b0;
      command_op <= '0;
      command_set <= '0;
      command_victim <= '0;
      command_lag <= '0;
      command_line <= '0;
      command_data <= '0;
    end else begin
      command_waiting <= tap_cmd_valid | (command_waiting & ~serve);
      if (tap_cmd_valid) begin
        command_op <= tap_cmd_op;
        command_set <= tap_cmd_set;
        command_victim <= tap_cmd_victim;
        command_lag <= tap_cmd_lag;
        command_line <= tap_cmd_line;
        command_data <= tap_cmd_data;
      end
    end
  end

  // DECISION
  assign serve = command_waiting & ~issue_active;

  // Op 3 is not defined on the tap bus and is answered as a bad address.
  assign bad_address = (command_op == 2'd3)
                     | ((LANES < 7) & command_set[2])
                     | ((command_op != OP_SWITCH) & (command_line == 3'd7));

  assign hits_live = ctl_live_valid & (ctl_live_set == command_set);
  assign hits_pending = ctl_pending_valid & (ctl_pending_set == command_set);

  always_comb begin
    if (bad_address) begin
      status = STATUS_BAD_ADDRESS;
    end else if ((command_op == OP_WRITE) & hits_live) begin
      status = STATUS_REFUSED_LIVE;
    end else if ((command_op == OP_WRITE) & hits_pending) begin
      status = STATUS_REFUSED_PENDING;
    end else begin
      status = STATUS_OK;
    end
  end

  // TAP ADDRESS
  assign position = 5'(command_lag) * 5'd7 + 5'(command_line);
  assign word = WORD_BITS'(position / 5'(LANES));

  assign access_valid = serve & (status == STATUS_OK) & (command_op != OP_SWITCH);
  assign access_write = (command_op == OP_WRITE);
  assign access_address = {command_set[SET_BITS-1:0], command_victim, word};
  assign access_lane = 3'(position % 5'(LANES));
  assign access_data = command_data;

  // SWITCH ORDER
  // A switch must not reach vectors that were accepted before it and still wait upstream, in
  // the holding register, on vec_in or in the top's skid buffer. Those are counted when the
  // switch executes, and the pending set waits until that many vectors have started. A switch
  // that repeats or replaces a pending one keeps the smaller of the running count and its own,
  // so the pending set goes live at the vector that the replaced switch would have reached.
  assign vectors_waiting = 3'(vec_in_backlog) + 3'(vec_in_valid) + 3'(holding_valid & ~vector_start);
  assign hold_off_left = hold_off - 3'(vector_start & (hold_off != 3'd0));
  assign replaces_pending = ctl_pending_valid & ~start_switch;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_off <= '0;
    end else if (switch_now) begin
      hold_off <= (replaces_pending & (hold_off_left < vectors_waiting)) ? hold_off_left : vectors_waiting;
    end else begin
      hold_off <= hold_off_left;
    end
  end

  assign pending_due = ctl_pending_valid & (hold_off == 3'd0);

  // TAP SETS
  // A vector start in the serve cycle is applied first, so the switch command acts on the
  // sets that later vectors see and never on the vector that starts with it.
  assign vector_live = ctl_live_valid | (vector_first & pending_due);
  assign vector_set = (vector_first & pending_due) ? ctl_pending_set : ctl_live_set;

  assign start_switch = vector_start & vector_first & pending_due;
  assign live_valid_after_start = ctl_live_valid | start_switch;
  assign live_set_after_start = start_switch ? ctl_pending_set : ctl_live_set;
  assign switch_now = serve & (command_op == OP_SWITCH) & ~bad_address;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctl_live_valid <= 1'b0;
      ctl_live_set <= '0;
      ctl_pending_valid <= 1'b0;
      ctl_pending_set <= '0;
    end else begin
      ctl_live_valid <= live_valid_after_start;
      ctl_live_set <= live_set_after_start;
      if (switch_now) begin
        if (live_valid_after_start & (live_set_after_start == command_set)) begin
          ctl_pending_valid <= 1'b0;
        end else begin
          ctl_pending_valid <= 1'b1;
          ctl_pending_set <= command_set;
        end
      end else if (start_switch) begin
        ctl_pending_valid <= 1'b0;
      end
    end
  end

  // RESPONSE
  // Every command answers three cycles after it is served, when a read's taps sit in the
  // capture registers.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_delay <= '0;
      response_status <= '0;
      response_read <= 1'b0;
      response_lane <= '0;
      tap_rsp_valid <= 1'b0;
      tap_rsp_status <= '0;
      tap_rsp_data <= '0;
    end else begin
      response_delay <= {response_delay[1:0], serve};
      if (serve) begin
        response_status <= status;
        response_read <= access_valid & (command_op == OP_READ);
        response_lane <= access_lane;
      end
      tap_rsp_valid <= response_delay[2];
      if (response_delay[2]) begin
        tap_rsp_status <= response_status;
        tap_rsp_data <= response_read ? taps[response_lane] : '0;
      end
    end
  end

endmodule
