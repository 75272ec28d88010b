// Command queue, outcome table and the ring half of the command handshake.
module yvec_cmd_queue (
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         commit,
  input  logic [26:0]  commit_command,
  input  logic         retire,
  input  logic [3:0]   retire_mask,
  input  logic         flush,
  output logic [7:0]   next_sequence,
  output logic [2:0]   unretired,
  output logic         next_free,
  output logic [127:0] outcomes,
  output logic         request,
  output logic [26:0]  request_command,
  input  logic         acknowledge,
  input  logic [18:0]  acknowledge_outcome
);

  localparam logic [2:0] RESULT_CORE_RESET = 3'd4;

  logic [3:0]  waiting;
  logic [3:0]  done;
  logic [2:0]  result [0:3];
  logic [7:0]  sequence_number [0:3];
  logic [15:0] data [0:3];
  logic [26:0] stored_command [0:3];

  logic [1:0]  send_pointer;
  logic [1:0]  flight_pointer;
  logic        acknowledge_seen;
  logic        start;
  logic        finish;

  // OUTCOME TABLE
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      next_sequence <= 8'd0;
    end else if (commit) begin
      next_sequence <= next_sequence + 8'd1;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      waiting <= 4'd0;
      done <= 4'd0;
      for (int entry = 0; entry < 4; entry++) begin
        result[entry] <= 3'd0;
        sequence_number[entry] <= 8'd0;
        data[entry] <= 16'd0;
      end
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (commit & (next_sequence[1:0] == 2'(entry))) begin
          waiting[entry] <= 1'b1;
          done[entry] <= 1'b0;
          result[entry] <= 3'd0;
          sequence_number[entry] <= next_sequence;
          data[entry] <= 16'd0;
        end else if (flush & waiting[entry]) begin
          waiting[entry] <= 1'b0;
          done[entry] <= 1'b1;
          result[entry] <= RESULT_CORE_RESET;
        end else if (finish & (flight_pointer == 2'(entry))) begin
          waiting[entry] <= 1'b0;
          done[entry] <= 1'b1;
          result[entry] <= acknowledge_outcome[18:16];
          data[entry] <= acknowledge_outcome[15:0];
        end else if (retire & retire_mask[entry] & done[entry]) begin
          done[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (commit & (next_sequence[1:0] == 2'(entry))) begin
        stored_command[entry] <= commit_command;
      end
    end
  end

  assign unretired = 3'(waiting[0] | done[0]) + 3'(waiting[1] | done[1])
                   + 3'(waiting[2] | done[2]) + 3'(waiting[3] | done[3]);
  assign next_free = ~waiting[next_sequence[1:0]] & ~done[next_sequence[1:0]];

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      outcomes[32*entry +: 32] = {done[entry], waiting[entry], 3'd0, result[entry],
                                  sequence_number[entry], data[entry]};
    end
  end

  // SENDER
  // The acknowledge synchronizer resets to 1, so after a ring reset nothing is sent until the
  // core side has been seen idle. An acknowledge still owed to a command from before the reset
  // is then never taken for a new one.
  yvec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = ~request & ~acknowledge_seen & ~flush & waiting[send_pointer];
  assign finish = request & acknowledge_seen & ~flush;
  assign flight_pointer = send_pointer - 2'd1;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
      send_pointer <= 2'd0;
    end else if (flush) begin
      request <= 1'b0;
      send_pointer <= next_sequence[1:0];
    end else if (start) begin
      request <= 1'b1;
      send_pointer <= send_pointer + 2'd1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // The command register has no reset, so a ring reset in mid-transfer can drop the command
  // but never change what the core side captures.
  always_ff @(posedge clk_ring) begin
    if (start) begin
      request_command <= stored_command[send_pointer];
    end
  end

endmodule
