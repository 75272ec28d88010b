`timescale 1ns/1ps

module yvec_engine_tb;

  // PORTS
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [5:0] scan_in = 0;
  wire [5:0] scan_out;
  logic vec_in_valid = 0;
  wire vec_in_ready;
  logic [127:0] vec_in_data = 0;
  logic vec_in_first = 0;
  logic [1:0] vec_in_backlog = 0;
  wire vec_out_valid;
  logic vec_out_ready = 1;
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

  yvec_engine dut (.*);

  initial begin
    #1.3;
    forever #3.75 clk_core = ~clk_core;
  end

  int errors = 0;
  string case_name = "setup";

  function automatic void fail(string message);
    errors++;
    if (errors <= 100) $display("ERROR %0.3f ns %s: %s", $realtime, case_name, message);
  endfunction

  // TOP INPUT PATH
  // The bench stands in for the top: a skid buffer of two beats, one offered beat and the
  // backlog flop, updated as yvec_input_dist updates them.
  typedef struct {
    logic [127:0] data;
    bit first;
    bit keep;  // must come out under the zero-tap set 1
  } beat_t;

  beat_t source[$];
  beat_t skid[$];
  beat_t sent[$];
  bit skid_ready = 0;
  int engine_accepts = 0;

  always @(posedge clk_core) begin
    bit taken;
    bit pop;
    if (!rst_core_n) begin
      skid.delete();
      skid_ready <= 0;
      vec_in_valid <= 0;
      vec_in_backlog <= 0;
      engine_accepts <= 0;
    end else begin
      taken = vec_in_valid && vec_in_ready;
      pop = skid.size() != 0 && (!vec_in_valid || taken);
      if (taken) engine_accepts <= engine_accepts + 1;
      if (pop) begin
        vec_in_valid <= 1;
        vec_in_data <= skid[0].data;
        vec_in_first <= skid[0].first;
        void'(skid.pop_front());
      end else if (taken) begin
        vec_in_valid <= 0;
      end
      if (skid_ready && source.size() != 0) skid.push_back(source.pop_front());
      vec_in_backlog <= 2'(skid.size());
      skid_ready <= skid.size() != 2;
    end
  end

  // RESULTS
  // The set state is kept with every result, as it stands when the result is taken.
  typedef struct {
    logic [127:0] data;
    bit first;
    bit live_valid;
    logic [2:0] live_set;
    bit pending_valid;
    logic [2:0] pending_set;
  } result_t;

  result_t results[$];

  always @(posedge clk_core)
    if (rst_core_n && vec_out_valid && vec_out_ready)
      results.push_back('{vec_out_data, vec_out_first, ctl_live_valid, ctl_live_set, ctl_pending_valid, ctl_pending_set});

  // WAITING VECTORS AT THE SERVE EDGE
  // A command is served four edges before the bench samples its response. The holding
  // register is read from the hierarchy, for the set-up check only.
  logic [3:0] view [5];
  logic [3:0] serve_view;

  always @(posedge clk_core) begin
    for (int index = 4; index > 0; index--) view[index] = view[index - 1];
    view[0] = {vec_in_backlog, vec_in_valid, dut.holding_valid};
    if (tap_rsp_valid) serve_view = view[4];
  end

  // TAP COMMANDS
  localparam int OP_WRITE = 1;
  localparam int OP_SWITCH = 2;

  int status;

  task automatic tap_command(int op, int tap_set, int victim = 0, int lag = 0, int line = 0, int value = 0);
    int waited = 0;
    @(posedge clk_core);
    tap_cmd_valid <= 1;
    tap_cmd_op <= 2'(op);
    tap_cmd_set <= 3'(tap_set);
    tap_cmd_victim <= 3'(victim);
    tap_cmd_lag <= 2'(lag);
    tap_cmd_line <= 3'(line);
    tap_cmd_data <= 12'(value);
    @(posedge clk_core);
    tap_cmd_valid <= 0;
    while (!tap_rsp_valid && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    status = tap_rsp_valid ? int'(tap_rsp_status) : -1;
    if (status != 0) fail($sformatf("tap command op %0d set %0d answered with status %0d", op, tap_set, status));
    @(posedge clk_core);
  endtask

  task automatic load_set(int tap_set, bit zero);
    for (int victim = 0; victim < 8; victim++)
      for (int lag = 0; lag < 4; lag++)
        for (int line = 0; line < 7; line++)
          tap_command(OP_WRITE, tap_set, victim, lag, line, zero ? 0 : $urandom_range(4095, 1));
  endtask

  // VECTORS
  task automatic offer(bit first, bit keep);
    beat_t beat;
    beat.data = {$urandom, $urandom, $urandom, $urandom};
    beat.first = first;
    beat.keep = keep;
    source.push_back(beat);
    sent.push_back(beat);
  endtask

  task automatic drain();
    int waited = 0;
    while (results.size() < sent.size() && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (4) @(posedge clk_core);
    if (results.size() != sent.size())
      fail($sformatf("%0d vectors sent, %0d came out", sent.size(), results.size()));
  endtask

  function automatic string sets_text(bit live_valid, logic [2:0] live_set, bit pending_valid, logic [2:0] pending_set);
    string live = "none";
    string pending = "none";
    if (live_valid) live = $sformatf("set %0d", live_set);
    if (pending_valid) pending = $sformatf("set %0d", pending_set);
    return {"live ", live, ", pending ", pending};
  endfunction

  function automatic void check_sets(string when, string expected);
    string seen = sets_text(ctl_live_valid, ctl_live_set, ctl_pending_valid, ctl_pending_set);
    if (seen != expected) fail($sformatf("%s: %s, expected %s", when, seen, expected));
  endfunction

  function automatic string vector_name(int index);
    string name;
    case (index)
      0: name = "lead vector A";
      1: name = "lead vector B";
      6: name = "late vector";
      default: name = $sformatf("waiting vector %0d", index - 1);
    endcase
    if (sent[index].first) name = {name, " (symbol start)"};
    return name;
  endfunction

  // Zero taps give the own sample back unchanged: the accumulator seed is own * 2^11 + 2^10,
  // so the fraction is never a tie and the shift returns own, which is always in range.
  function automatic void check_results(int from, int symbol_start, string expected);
    for (int index = from; index < sent.size() && index < results.size(); index++) begin
      if (results[index].first != sent[index].first)
        fail($sformatf("%s came out with first %b", vector_name(index), results[index].first));
      if (sent[index].keep && results[index].data != sent[index].data)
        fail($sformatf("%s came out changed, so it did not use the zero-tap set 1", vector_name(index)));
      if (!sent[index].keep && results[index].data == sent[index].data)
        fail($sformatf("%s came out equal to its input, so it kept the zero-tap set 1", vector_name(index)));
    end
    if (symbol_start < results.size()) begin
      result_t taken = results[symbol_start];
      string seen = sets_text(taken.live_valid, taken.live_set, taken.pending_valid, taken.pending_set);
      if (seen != expected)
        fail($sformatf("when the result of %s was taken: %s, expected %s", vector_name(symbol_start), seen, expected));
    end
  endfunction

  // CASES
  int cases = 0;
  int failed_cases = 0;

  // From reset, set 1 goes live on a first symbol start. The SRAMs keep their taps through reset.
  task automatic start_clean();
    rst_core_n <= 0;
    vec_out_ready <= 1;
    source.delete();
    sent.delete();
    results.delete();
    repeat (4) @(posedge clk_core);
    rst_core_n <= 1;
    repeat (3) @(posedge clk_core);
    check_sets("after reset", "live none, pending none");
    tap_command(OP_SWITCH, 1);
    offer(1, 1);
    drain();
    check_sets("after the first symbol start", "live set 1, pending none");
    sent.delete();
    results.delete();
  endtask

  // Two lead vectors A and B go first. While B issues, the second switch is strobed and four
  // more wait for it: one held, one offered and two in the backlog, with the symbol start at
  // position flag. A stalled output keeps the held vector from starting in the serve cycle.
  task automatic run_case(int second_set, int flag, int delay, bit stall, bit control);
    int errors_before = errors;
    string kind = "replace, second switch";
    string output_state = "open";
    string view_text;
    string switched;
    if (control) kind = "control, single switch";
    else if (second_set == 6) kind = "repeat, second switch";
    if (stall) output_state = "stalled";
    case_name = $sformatf("%s to set %0d, symbol start %0d of 4 waiting, strobe in issue cycle %0d of 32, output %s",
                          kind, second_set, flag, delay + 3, output_state);
    start_clean();

    if (!control) begin
      tap_command(OP_SWITCH, 6);
      check_sets("after the first switch", "live set 1, pending set 6");
    end

    vec_out_ready <= !stall;
    offer(0, 1);
    offer(0, 1);
    for (int position = 1; position <= 4; position++) offer(position == flag, control || position < flag);

    // the first waiting vector enters the holding register one edge after B starts
    while (engine_accepts < 4) @(posedge clk_core);
    repeat (delay) @(posedge clk_core);
    tap_command(OP_SWITCH, second_set);
    view_text = $sformatf("backlog %0d, offered %0d, held %0d", serve_view[3:2], serve_view[1], serve_view[0]);
    if (serve_view != 4'b1011) fail($sformatf("set-up: the switch executed with %s, not 2, 1, 1", view_text));
    vec_out_ready <= 1;
    drain();

    if (!control) begin
      switched = $sformatf("live set %0d, pending none", second_set);
      check_results(0, flag + 1, switched);
      check_sets("at the end", switched);
    end else begin
      check_results(0, flag + 1, "live set 1, pending set 6");
      check_sets("after the waiting vectors", "live set 1, pending set 6");
      offer(1, 0);
      drain();
      check_results(6, 6, "live set 6, pending none");
      check_sets("after a symbol start accepted after the switch", "live set 6, pending none");
    end

    cases++;
    if (errors != errors_before) failed_cases++;
    $display("CASE %s %s (at serve: %s)", errors == errors_before ? "PASS" : "FAIL", case_name, view_text);
  endtask

  // A symbol start reaches the backlog at the edge that registers the switch command, so the
  // switch executes in the next cycle with it counted. It was accepted before the switch
  // executed and keeps set 1, although it was not yet waiting one cycle earlier.
  task automatic run_edge_case();
    int errors_before = errors;
    int waited = 0;
    case_name = "single switch to set 6, symbol start entering the backlog as the command is taken";
    start_clean();
    @(posedge clk_core);
    #1;
    offer(1, 1);
    @(posedge clk_core);
    tap_cmd_valid <= 1;
    tap_cmd_op <= 2'(OP_SWITCH);
    tap_cmd_set <= 3'd6;
    tap_cmd_line <= 3'd0;
    @(posedge clk_core);
    tap_cmd_valid <= 0;
    while (!tap_rsp_valid && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (!tap_rsp_valid || tap_rsp_status != 0) fail("the switch got no OK response");
    @(posedge clk_core);
    if (serve_view != 4'b0100) fail($sformatf("set-up: the switch executed with backlog %0d, offered %0d, held %0d, not 1, 0, 0",
                                              serve_view[3:2], serve_view[1], serve_view[0]));
    drain();
    check_results(0, 0, "live set 1, pending set 6");
    check_sets("after the symbol start", "live set 1, pending set 6");
    cases++;
    if (errors != errors_before) failed_cases++;
    $display("CASE %s %s", errors == errors_before ? "PASS" : "FAIL", case_name);
  endtask

  // RUN
  initial begin
    int delays[3] = '{1, 14, 28};
    repeat (6) @(posedge clk_core);
    rst_core_n <= 1;
    repeat (4) @(posedge clk_core);

    load_set(1, 1);
    load_set(4, 0);
    load_set(6, 0);

    for (int replace = 0; replace < 2; replace++)
      for (int stall = 1; stall >= 0; stall--)
        for (int flag = 2; flag <= 4; flag++)
          run_case(replace ? 4 : 6, flag, delays[(flag + stall + replace) % 3], 1'(stall), 0);

    run_case(6, 4, delays[1], 1, 1);
    run_case(6, 3, delays[0], 0, 1);
    run_case(6, 2, delays[2], 1, 1);
    run_edge_case();

    if (errors == 0) $display("BENCH PASS (%0d cases)", cases);
    else $display("BENCH FAIL (%0d of %0d cases, %0d errors)", failed_cases, cases, errors);
    $finish;
  end

  initial begin
    #1_000_000;
    fail("watchdog: the run did not end in time");
    $display("BENCH FAIL (watchdog, %0d errors)", errors);
    $finish;
  end

endmodule
