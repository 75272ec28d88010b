// Core half of the command handshake: capture, execution and outcome.
module yvec_cmd_receiver (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        request,
  input  logic [26:0] request_command,
  input  logic        flush_done,
  output logic        acknowledge,
  output logic [18:0] acknowledge_outcome,
  output logic        issue,
  output logic [26:0] command,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [11:0] response_data,
  input  logic [7:0]  engine_status
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ISSUE = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_ACKNOWLEDGE = 2'd3;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_STATUS = 2'd3;

  logic [1:0]  state;
  logic        unlocked;       // ring side seen flushed since the core reset
  logic        armed;          // request seen low since the last capture
  logic        request_seen;
  logic        flush_seen;
  logic        capture;
  logic        complete;
  logic        abandoned;
  logic [1:0]  op;
  logic [15:0] read_data;
  logic [18:0] outcome;

  // REQUEST SYNCHRONIZER
  // It resets to 1 and the receiver is armed only by a low request. A request still held
  // from before a core reset is then never executed a second time.
  yvec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  // FLUSH SYNCHRONIZER
  // A short core reset can end before the ring side has seen it, and a request raised in that
  // time belongs to a command that the flush will end as CORE_RESET. The receiver is armed
  // again only after the ring side reports its flush done, which it does once the request is
  // withdrawn.
  yvec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flush_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (flush_done),
    .q     (flush_seen)
  );

  // HANDSHAKE
  assign op = command[26:25];
  assign capture = (state == STATE_IDLE) & armed & request_seen;
  assign complete = (state == STATE_WAIT) & ((op == OP_STATUS) | response_valid);

  // A request that fell during execution was withdrawn by a ring reset or a flush. The command
  // still completes, but its outcome is not acknowledged, because the next high request is
  // a new command.
  assign abandoned = armed | ~request_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= STATE_IDLE;
      unlocked <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      command <= 27'd0;
    end else begin
      if (flush_seen) begin
        unlocked <= 1'b1;
      end
      if (unlocked & ~request_seen) begin
        armed <= 1'b1;
      end else if (capture) begin
        armed <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (capture) begin
            command <= request_command;
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          if (complete & abandoned) begin
            state <= STATE_IDLE;
          end else if (complete) begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign issue = (state == STATE_ISSUE) & (op != OP_STATUS);

  // OUTCOME
  assign read_data = {{4{response_data[11]}}, response_data};

  always_comb begin
    if (op == OP_STATUS) begin
      outcome = {3'd0, 8'd0, engine_status};
    end else if (op == OP_READ) begin
      outcome = {1'b0, response_status, read_data};
    end else begin
      outcome = {1'b0, response_status, 16'd0};
    end
  end

  // No reset, so that a core reset never changes an outcome the ring side may be capturing.
  always_ff @(posedge clk_core) begin
    if (complete) begin
      acknowledge_outcome <= outcome;
    end
  end

endmodule
