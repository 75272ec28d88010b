// Ring side of the node: word path, frame decode, node registers and replies.
module yvec_ring_port (
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         core_running,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [31:0]  ring_out_data,
  output logic         commit,
  output logic [26:0]  commit_command,
  output logic         retire,
  output logic [3:0]   retire_mask,
  output logic         flush,
  output logic         flush_done,
  input  logic         request,
  input  logic [7:0]   next_sequence,
  input  logic [2:0]   unretired,
  input  logic         next_free,
  input  logic [127:0] outcomes
);

  localparam logic [1:0] FRAME_HUNT = 2'd0;
  localparam logic [1:0] FRAME_IDLE = 2'd1;
  localparam logic [1:0] FRAME_DATA = 2'd2;
  localparam logic [1:0] FRAME_REPLY = 2'd3;

  localparam logic [3:0] OP_REG_READ = 4'd1;
  localparam logic [3:0] OP_REG_WRITE = 4'd2;
  localparam logic [3:0] OP_TAP_WRITE = 4'd3;
  localparam logic [3:0] OP_TAP_READ = 4'd4;
  localparam logic [3:0] OP_SWITCH = 4'd5;
  localparam logic [3:0] OP_ENGINE_STATUS = 4'd6;

  localparam logic [3:0] CODE_DONE = 4'd1;
  localparam logic [3:0] CODE_QUEUED = 4'd2;
  localparam logic [3:0] CODE_BUSY = 4'd3;
  localparam logic [3:0] CODE_CORE_RESET = 4'd4;
  localparam logic [3:0] CODE_BAD_OP = 4'd5;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_QUEUE = 8'h02;
  localparam logic [7:0] ADDR_RETIRE = 8'h03;
  localparam logic [7:0] ADDR_OUTCOME0 = 8'h04;
  localparam logic [7:0] ADDR_OUTCOME1 = 8'h05;
  localparam logic [7:0] ADDR_OUTCOME2 = 8'h06;
  localparam logic [7:0] ADDR_OUTCOME3 = 8'h07;
  localparam logic [7:0] ADDR_SCRATCH = 8'h08;

  localparam logic [31:0] NODE_ID = 32'h5956_4543;

  logic [1:0]  frame_state;
  logic        frame_ours;      // header addressed this node
  logic [23:0] header;          // OP and fields of our frame
  logic [31:0] frame_data;
  logic        command_reply;   // the word just sent answers a command
  logic        core_reset_flag;
  logic        flag_set_n;
  logic        core_down;       // core pin seen low at the last edge
  logic [31:0] scratch;

  logic        header_word;
  logic        data_word;
  logic        reply_word;
  logic        dropped;
  logic        addressed;
  logic        passing;
  logic        answer;
  logic [3:0]  op;
  logic [7:0]  address;
  logic        command_op;
  logic        register_write;
  logic [31:0] outcome_read;
  logic [31:0] register_value;
  logic [3:0]  command_code;
  logic [31:0] reply;
  logic [6:0]  hop_next;
  logic [31:0] forward_data;
  logic [1:0]  tap_op;

  // WORD DECODE
  assign header_word = ring_in_valid & ring_in_sof;
  assign data_word = ring_in_valid & ~ring_in_sof & (frame_state == FRAME_DATA);
  assign reply_word = ring_in_valid & ~ring_in_sof & (frame_state == FRAME_REPLY);
  assign dropped = (frame_state == FRAME_HUNT) & ~ring_in_sof;
  assign addressed = ~ring_in_data[31] & (ring_in_data[30:24] == 7'd0);
  assign passing = ~ring_in_data[31] & (ring_in_data[30:24] != 7'd0);
  assign answer = reply_word & frame_ours;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame_state <= FRAME_HUNT;
      frame_ours <= 1'b0;
    end else if (header_word) begin
      frame_state <= FRAME_DATA;
      frame_ours <= addressed;
    end else if (data_word) begin
      frame_state <= FRAME_REPLY;
    end else if (reply_word) begin
      frame_state <= FRAME_IDLE;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (header_word & addressed) begin
      header <= ring_in_data[23:0];
    end
    if (data_word & frame_ours) begin
      frame_data <= ring_in_data;
    end
  end

  // NODE REGISTERS
  assign op = header[23:20];
  assign address = header[7:0];

  assign outcome_read = outcomes[32*address[1:0] +: 32];

  always_comb begin
    case (address)
      ADDR_ID:       register_value = NODE_ID;
      ADDR_CONTROL:  register_value = {30'd0, core_down & flush, flush};
      ADDR_QUEUE:    register_value = {21'd0, unretired, next_sequence};
      ADDR_OUTCOME0,
      ADDR_OUTCOME1,
      ADDR_OUTCOME2,
      ADDR_OUTCOME3: register_value = outcome_read;
      ADDR_SCRATCH:  register_value = scratch;
      default:       register_value = 32'd0;
    endcase
  end

  assign register_write = answer & (op == OP_REG_WRITE);
  assign retire = register_write & (address == ADDR_RETIRE);
  assign retire_mask = frame_data[3:0];

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      scratch <= 32'd0;
    end else if (register_write & (address == ADDR_SCRATCH)) begin
      scratch <= frame_data;
    end
  end

  // CORE RESET FLAG
  // The ring view of the core pin sets the flag asynchronously, so that a pulse shorter than
  // a ring period is never missed. The ring reset shares the same set input.
  assign flag_set_n = rst_ring_n & core_running;

  always_ff @(posedge clk_ring or negedge flag_set_n) begin
    if (!flag_set_n) begin
      core_reset_flag <= 1'b1;
    end else if (register_write & (address == ADDR_CONTROL) & frame_data[0]) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Everything else reads the flag and the pin through these flops, because the flag rises
  // asynchronously and several flops taking it directly could disagree at that edge. Both
  // flops can also disagree with each other there, so CORE_IN_RESET reads as set only with
  // the flag.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      flush <= 1'b1;
      core_down <= 1'b0;
    end else begin
      flush <= core_reset_flag;
      core_down <= ~core_running;
    end
  end

  // The core side of the handshake stays closed after its reset until it sees this, so it
  // never takes a request that was raised before the flush withdrew it.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush & ~request;
    end
  end

  // REPLY
  assign command_op = (op == OP_TAP_WRITE) | (op == OP_TAP_READ) | (op == OP_SWITCH)
                    | (op == OP_ENGINE_STATUS);

  always_comb begin
    if (flush) begin
      command_code = CODE_CORE_RESET;
    end else if (!next_free) begin
      command_code = CODE_BUSY;
    end else begin
      command_code = CODE_QUEUED;
    end
  end

  always_comb begin
    if (op == OP_REG_READ) begin
      reply = register_value;
    end else if (op == OP_REG_WRITE) begin
      reply = {CODE_DONE, 20'd0, next_sequence};
    end else if (command_op) begin
      reply = {command_code, 20'd0, next_sequence};
    end else begin
      reply = {CODE_BAD_OP, 20'd0, next_sequence};
    end
  end

  // WORD PATH
  assign hop_next = ring_in_data[30:24] - 7'd1;

  assign forward_data = (header_word & addressed) ? {1'b1, ring_in_data[30:0]}
                      : (header_word & passing)   ? {1'b0, hop_next, ring_in_data[23:0]}
                      : answer                    ? reply
                      : ring_in_data;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
      ring_out_data <= 32'd0;
      command_reply <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid & ~dropped;
      ring_out_sof <= ring_in_valid & ring_in_sof;
      ring_out_data <= (ring_in_valid & ~dropped) ? forward_data : 32'd0;
      command_reply <= answer & command_op;
    end
  end

  // COMMIT
  // A command is queued one edge after its reply leaves, and only if that reply reads QUEUED.
  assign commit = command_reply & (ring_out_data[31:28] == CODE_QUEUED);

  always_comb begin
    case (op)
      OP_TAP_WRITE: tap_op = 2'd1;
      OP_TAP_READ:  tap_op = 2'd0;
      OP_SWITCH:    tap_op = 2'd2;
      default:      tap_op = 2'd3;
    endcase
  end

  assign commit_command = {tap_op, header[19:7], frame_data[11:0]};

endmodule
