`timescale 1ns/1ps

// The flattened netlist keeps the macro instances under escaped names.
`ifdef YVEC_FLAT
`define RAM_A dut.\u_tap_ram.u_ram_a
`define RAM_B dut.\u_tap_ram.u_ram_b
`else
`define RAM_A dut.u_tap_ram.u_ram_a
`define RAM_B dut.u_tap_ram.u_ram_b
`endif

module yvec_sram_tb;

  // PORTS
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic vec_in_valid = 0;
  wire vec_in_ready;
  logic [127:0] vec_in_data = 0;
  logic vec_in_first = 0;
  wire vec_out_valid;
  logic vec_out_ready = 0;
  wire [127:0] vec_out_data;
  wire vec_out_first;
  logic tap_cmd_valid = 0;
  logic [1:0] tap_cmd_op = 0;
  logic [2:0] tap_cmd_set = 0;
  logic [2:0] tap_cmd_victim = 0;
  logic [1:0] tap_cmd_lag = 0;
  logic [2:0] tap_cmd_line = 0;
  logic [11:0] tap_cmd_data = 0;
  wire tap_rsp_valid;
  wire [1:0] tap_rsp_status;
  wire [11:0] tap_rsp_data;
  wire ctl_live_valid;
  wire [2:0] ctl_live_set;
  wire ctl_pending_valid;
  wire [2:0] ctl_pending_set;
  wire [5:0] scan_out;

  yvec_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out),
    .vec_in_valid(vec_in_valid),
    .vec_in_ready(vec_in_ready),
    .vec_in_data(vec_in_data),
    .vec_in_first(vec_in_first),
    .vec_out_valid(vec_out_valid),
    .vec_out_ready(vec_out_ready),
    .vec_out_data(vec_out_data),
    .vec_out_first(vec_out_first),
    .tap_cmd_valid(tap_cmd_valid),
    .tap_cmd_op(tap_cmd_op),
    .tap_cmd_set(tap_cmd_set),
    .tap_cmd_victim(tap_cmd_victim),
    .tap_cmd_lag(tap_cmd_lag),
    .tap_cmd_line(tap_cmd_line),
    .tap_cmd_data(tap_cmd_data),
    .tap_rsp_valid(tap_rsp_valid),
    .tap_rsp_status(tap_rsp_status),
    .tap_rsp_data(tap_rsp_data),
    .ctl_live_valid(ctl_live_valid),
    .ctl_live_set(ctl_live_set),
    .ctl_pending_valid(ctl_pending_valid),
    .ctl_pending_set(ctl_pending_set)
  );

  initial begin
    #1.3;
    forever #3.75 clk_core = ~clk_core;
  end

  // MACRO PINS
  wire a_men = `RAM_A .A_MEN;
  wire a_wen = `RAM_A .A_WEN;
  wire a_ren = `RAM_A .A_REN;
  wire [7:0] a_addr = `RAM_A .A_ADDR;
  wire [47:0] a_mask = `RAM_A .A_BM;
  wire b_men = `RAM_B .A_MEN;
  wire b_wen = `RAM_B .A_WEN;
  wire b_ren = `RAM_B .A_REN;
  wire [7:0] b_addr = `RAM_B .A_ADDR;
  wire [47:0] b_mask = `RAM_B .A_BM;

  // CHECKS
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_SWITCH = 2;
  localparam int OP_UNDEFINED = 3;

  localparam int IDLE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;
  localparam int ILLEGAL = 3;

  int errors = 0;
  longint edges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  function automatic int access_kind(logic men, logic wen, logic ren);
    if (!men && !wen && !ren) return IDLE;
    if (men && ren && !wen) return READ;
    if (men && wen && !ren) return WRITE;
    return ILLEGAL;
  endfunction

  // command in flight, as the bench sent it
  bit command_open = 0;
  int command_op;
  int command_ram;
  int command_lane;
  logic [7:0] command_address;
  bit command_access;  // one access expected
  int command_seen = 0;

  // issue windows
  int window_position = 0;
  logic [2:0] window_set;
  longint issue_reads = 0;
  longint windows = 0;
  longint tap_reads [2] = '{0, 0};
  longint tap_writes [2] = '{0, 0};
  longint vectors_out = 0;

  function automatic logic [47:0] lane_mask(int ram, int lane);
    logic [47:0] mask;
    mask = 0;
    if (ram == 0) mask[12*lane+:12] = '1;
    else begin
      mask[12*(lane-4)+:12] = '1;
      mask[47:36] = '1;
    end
    return mask;
  endfunction

  function automatic void tap_access(int ram, int kind, logic [7:0] address, logic [47:0] mask);
    string name;
    name = ram == 0 ? "RAM A" : "RAM B";
    if (!command_open) begin
      fail($sformatf("%s %s at %02h outside an issue window and with no tap command", name,
                     kind == READ ? "read" : "write", address));
      return;
    end
    command_seen++;
    if (!command_access || ram != command_ram || address != command_address ||
        kind != (command_op == OP_WRITE ? WRITE : READ) || (kind == WRITE && mask != lane_mask(ram, command_lane)))
      fail($sformatf("%s %s at %02h mask %h does not belong to tap command op %0d lane %0d address %02h", name,
                     kind == READ ? "read" : "write", address, mask, command_op, command_lane, command_address));
    if (kind == READ) tap_reads[ram]++;
    else tap_writes[ram]++;
  endfunction

  function automatic void close_window();
    if (window_position % 32 != 0)
      fail($sformatf("an issue window ended after %0d reads, not a whole number of vectors", window_position));
    windows += window_position / 32;
    window_position = 0;
  endfunction

  function automatic void check_pins();
    int kind_a;
    int kind_b;
    kind_a = access_kind(a_men, a_wen, a_ren);
    kind_b = access_kind(b_men, b_wen, b_ren);
    if (kind_a == ILLEGAL) fail($sformatf("RAM A pins MEN %b WEN %b REN %b", a_men, a_wen, a_ren));
    if (kind_b == ILLEGAL) fail($sformatf("RAM B pins MEN %b WEN %b REN %b", b_men, b_wen, b_ren));

    // both macros read one address in every issue cycle, and only then
    if (kind_a == READ && kind_b == READ && a_addr == b_addr) begin
      if (window_position % 32 == 0) window_set = a_addr[7:5];
      if (a_addr[4:0] != 5'(window_position % 32) || a_addr[7:5] != window_set)
        fail($sformatf("issue read at %02h, expected slot %0d of set %0d", a_addr, window_position % 32, window_set));
      window_position++;
      issue_reads++;
    end else begin
      if (window_position != 0) close_window();
      if (kind_a == READ || kind_a == WRITE) tap_access(0, kind_a, a_addr, a_mask);
      if (kind_b == READ || kind_b == WRITE) tap_access(1, kind_b, b_addr, b_mask);
    end

    if (!rst_core_n && (kind_a != IDLE || kind_b != IDLE)) fail("SRAM accessed while the engine is held in reset");
  endfunction

  // The pin registers take their synchronous reset on the first edge.
  always @(posedge clk_core) begin
    edges++;
    if (edges > 2) check_pins();
    if (rst_core_n && vec_out_valid && vec_out_ready) vectors_out++;
  end

  // TAP COMMANDS
  int pending_set = -1;
  int live_set = -1;

  task automatic tap_command(int op, int tap_set, int victim, int lag, int line, int value = 0);
    int waited;
    @(posedge clk_core);
    command_op = op;
    command_lane = line;
    command_ram = line < 4 ? 0 : 1;
    command_address = {3'(tap_set), 3'(victim), 2'(lag)};
    command_access = (op == OP_READ || op == OP_WRITE) && line < 7 &&
                     !(op == OP_WRITE && (tap_set == pending_set || tap_set == live_set));
    command_seen = 0;
    command_open = 1;
    tap_cmd_valid <= 1;
    tap_cmd_op <= 2'(op);
    tap_cmd_set <= 3'(tap_set);
    tap_cmd_victim <= 3'(victim);
    tap_cmd_lag <= 2'(lag);
    tap_cmd_line <= 3'(line);
    tap_cmd_data <= 12'(value);
    @(posedge clk_core);
    tap_cmd_valid <= 0;
    waited = 0;
    while (!tap_rsp_valid && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (!tap_rsp_valid) fail($sformatf("tap command op %0d line %0d got no response", op, line));

    // the access lies before the response, and the edge after it must stay quiet
    @(posedge clk_core);
    command_open = 0;
    if (command_seen != int'(command_access))
      fail($sformatf("tap command op %0d set %0d line %0d made %0d SRAM accesses, expected %0d", op, tap_set, line,
                     command_seen, command_access));
    if (op == OP_SWITCH && line != 7) begin
      if (tap_set == live_set) pending_set = -1;
      else pending_set = tap_set;
    end
  endtask

  // VECTORS
  int vectors_in = 0;
  int gap_percent = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (vec_in_valid && vec_in_ready) begin
        vectors_in++;
        vec_in_valid <= 0;
      end
      vec_out_ready <= $urandom_range(99) < 80;
    end
  end

  task automatic send_vectors(int count, bit first);
    repeat (count) begin
      while ($urandom_range(99) < gap_percent) @(posedge clk_core);
      vec_in_valid <= 1;
      vec_in_data <= {$urandom, $urandom, $urandom, $urandom};
      vec_in_first <= first;
      first = 0;
      @(posedge clk_core);
      while (vec_in_valid) @(posedge clk_core);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (vectors_out < vectors_in && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (20) @(posedge clk_core);
  endtask

  // RUN
  initial begin
    int value;
    repeat (6) @(posedge clk_core);
    rst_core_n <= 1;
    repeat (4) @(posedge clk_core);

    // every lane, read and write, on an idle engine
    for (int line = 0; line < 7; line++)
      for (int lag = 0; lag < 4; lag++) begin
        value = $urandom_range(4095);
        tap_command(OP_WRITE, line % 8, (line + lag) % 8, lag, line, value);
        tap_command(OP_READ, line % 8, (line + lag) % 8, lag, line);
      end

    // commands that must not reach a macro
    tap_command(OP_READ, 1, 2, 0, 7);
    tap_command(OP_WRITE, 1, 2, 0, 7, 5);
    tap_command(OP_UNDEFINED, 1, 2, 0, 3);
    tap_command(OP_SWITCH, 3, 0, 0, 0);
    tap_command(OP_WRITE, 3, 4, 2, 1, 77);
    tap_command(OP_WRITE, 3, 4, 2, 5, 78);
    tap_command(OP_READ, 3, 4, 2, 5);

    // vectors, back to back and with gaps; the first one makes set 3 live
    send_vectors(12, 1);
    live_set = pending_set;
    pending_set = -1;
    gap_percent = 60;
    send_vectors(12, 0);
    drain();

    // commands between issue windows
    gap_percent = 0;
    fork
      send_vectors(24, 0);
      begin
        for (int index = 0; index < 14; index++) begin
          repeat ($urandom_range(40, 5)) @(posedge clk_core);
          tap_command(index % 2 ? OP_READ : OP_WRITE, 6, index % 8, index % 4, index % 7, $urandom_range(4095));
        end
        tap_command(OP_WRITE, 3, 1, 1, 6, 9);
      end
    join
    drain();

    $display("SUMMARY %0d vectors in, %0d out, %0d issue windows, %0d issue reads per macro", vectors_in, vectors_out,
             windows, issue_reads);
    $display("SUMMARY tap reads A %0d B %0d, tap writes A %0d B %0d", tap_reads[0], tap_reads[1], tap_writes[0], tap_writes[1]);
    if (vectors_out != vectors_in) fail($sformatf("%0d vectors in, %0d out", vectors_in, vectors_out));
    if (windows != vectors_out || issue_reads != 32 * vectors_out)
      fail($sformatf("%0d issue reads per macro in %0d windows for %0d vectors, expected 32 each", issue_reads, windows,
                     vectors_out));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200_000;
    fail("watchdog: the run did not end in time");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
