`timescale 1ns/1ps

module yvec_tb;
  import yvec_tb_pkg::*;

  // PORTS
  real core_period = 7.5;
  logic clk_core = 0;
  logic clk_ring = 0;
  logic clk_ft = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic rst_ft_n = 0;

  logic [127:0] s_axis_tdata = 0;
  logic s_axis_tvalid = 0;
  logic [1:0] s_axis_tid = 0;
  logic s_axis_tuser = 0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire [1:0] m_axis_tid;
  wire m_axis_tuser;
  logic m_axis_tready = 0;
  logic [159:0] ft_in_data = 0;
  wire [159:0] ft_out_data;
  logic ring_in_valid = 0;
  logic ring_in_sof = 0;
  logic [31:0] ring_in_data = 0;
  wire ring_out_valid;
  wire ring_out_sof;
  wire [31:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [28:0] scan_in = 0;
  wire [28:0] scan_out;

  yvec_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .clk_ft(clk_ft),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .rst_ft_n(rst_ft_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tid(s_axis_tid),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .ft_in_data(ft_in_data),
    .ft_out_data(ft_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The core clock can be held low without moving its edges off their grid, so the phase
  // against clk_ring is the same after a pause.
  bit core_clock_run = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
    #1.3;
    forever begin
      #(core_period / 2.0);
      if (core_clock_run || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    #7.7;
    forever #20.0 clk_ring = ~clk_ring;
  end

  initial begin
    #3.1;
    forever #5.0 clk_ft = ~clk_ft;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // CHECK GROUPS
  localparam int G_VECTORS = 0;
  localparam int G_IDLE = 1;
  localparam int G_STREAM = 2;
  localparam int G_RESET = 3;
  localparam int G_RING = 4;
  localparam int G_REPLY = 5;
  localparam int G_OUTCOME = 6;
  localparam int G_DEADLINE = 7;
  localparam int G_STATUS = 8;
  localparam int G_FT = 9;
  localparam int G_GOLDEN = 10;
  localparam int G_FIGURE = 11;
  localparam int G_SCENARIO = 12;
  localparam int GROUPS = 13;

  string group_name [GROUPS] = '{"vectors", "idle outputs", "stream protocol", "resets", "ring forwarding",
                                 "ring replies", "outcomes", "outcome time", "engine status", "feed-through",
                                 "golden", "figures", "scenario"};
  longint passes [GROUPS] = '{default: 0};
  longint failures [GROUPS] = '{default: 0};
  bit [GROUPS-1:0] required = 0;
  int errors = 0;
  bit checks_on = 0;

  function automatic void pass(int group);
    passes[group]++;
  endfunction

  function automatic void fail(int group, string message);
    failures[group]++;
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns [%s] %s", $realtime, group_name[group], message);
  endfunction

`define EXPECT(group, condition, message) if (condition) pass(group); else fail(group, message);

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;

  // SCOREBOARD STATE
  beat_t beats [$];
  entry_t expected_q [BANDS][$];
  hypothesis_t hypotheses [BANDS][$];
  switch_event_t events [BANDS][$];
  bit [80:0] command_states [BANDS];
  logic [511:0] band_history [BANDS];
  int accepted_count [BANDS];
  int tap_value [BANDS][SETS][LINES][LAGS][DISTURBERS];
  bit tap_known [BANDS][SETS][LINES][LAGS][DISTURBERS];
  longint set_changed_ps [BANDS][SETS];
  int used_set [BANDS];
  bit report_switches = 0;
  int next_event = 1;

  // node registers as the bench knows them
  command_t entries [4];
  bit table_cleared [4] = '{default: 1};
  int next_seq = 0;
  int flag_model = 1;  // 0 clear, 1 set, 2 not known
  int flag_before_fall = 1;
  logic [31:0] scratch_model = 0;
  int deadline_reads = 0;
  int result_seen [8] = '{default: 0};
  int switch_result = 0;
  logic [15:0] last_data = 0;
  bit frame_now = 0;

  longint core_edge = 0;
  int core_resets = 0;
  longint core_fall_ps = 0;
  longint core_change_ps = 0;
  longint core_release_edge = 0;
  bit tready_watch = 0;
  int tready_rise_max = 0;
  longint tready_low_edges = 0;
  longint accepted_total = 0;
  longint output_total = 0;

  // figures
  bit interval_on = 0;
  longint interval_first [BANDS];
  longint interval_last [BANDS];
  int interval_count [BANDS];
  longint starved_edges = 0;
  longint measured_edges = 0;
  int last_latency = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int rounding_ties = 0;
  longint output_edge [BANDS][$];

  // rounding ties by case: the exact values are twice the unrounded result
  localparam int TIE_VALUES = 10;
  localparam int TIE_CASES = 15;
  string tie_name [TIE_CASES] = '{"+0.5", "-0.5", "+1.5", "-1.5", "+32766.5", "+32767.5", "+32768.5", "-32767.5",
                                  "-32768.5", "-32769.5", "positive with an odd upper neighbour",
                                  "positive with an even upper neighbour", "negative with an odd upper neighbour",
                                  "negative with an even upper neighbour", "beside a saturated result"};
  longint tie_value [TIE_VALUES] = '{1, -1, 3, -3, 65533, 65535, 65537, -65535, -65537, -65539};
  int tie_seen [TIE_CASES] = '{default: 0};
  int tie_in_traffic [BANDS][LINES] = '{default: '{default: 0}};
  bit record_outputs = 0;

  // switch order and core pulse
  longint header_seen_ps = 0;
  longint reply_seen_ps = 0;
  int headers_seen = 0;
  longint symbol_accepted_ps [BANDS] = '{default: 0};
  int watched_vector [BANDS] = '{default: -1};
  longint watched_ps [BANDS] = '{default: 0};
  longint watched_edge [BANDS] = '{default: 0};
  bit watched_ok [BANDS] = '{default: 0};
  int watched_set [BANDS] = '{default: NONE};  // live set of the watched result, MIXED if not one
  localparam int MIXED = -2;
  longint switch_done_edge = 0;

  // golden cases
  bit golden_on = 0;
  logic [127:0] golden_expected [BANDS][$];

  function automatic void clear_core_side();
    for (int band = 0; band < BANDS; band++) begin
      hypothesis_t start;
      start.live = NONE;
      start.pending = NONE;
      start.applied = 0;
      expected_q[band].delete();
      hypotheses[band].delete();
      hypotheses[band].push_back(start);
      events[band].delete();
      command_states[band] = single_state(NONE, NONE);
      band_history[band] = 0;
      used_set[band] = NONE;
    end
  endfunction

  // ARITHMETIC
  function automatic logic [127:0] precode(logic [511:0] history, int band, int tap_set, longint accepted_ps,
                                           output bit known, output int high, output int low, output int ties,
                                           output longint accs [LINES]);
    logic [127:0] result;
    longint acc;
    longint rounded;
    int value;
    known = 1;
    high = 0;
    low = 0;
    ties = 0;
    if (tap_set != NONE && set_changed_ps[band][tap_set] > accepted_ps) known = 0;
    for (int victim = 0; victim < LINES; victim++) begin
      acc = longint'(sample(history[127:0], victim)) <<< 11;
      if (tap_set != NONE)
        for (int lag = 0; lag < LAGS; lag++)
          for (int index = 0; index < DISTURBERS; index++) begin
            value = sample(history[128*lag+:128], disturber_line(victim, index));
            if (value != 0) begin
              if (!tap_known[band][tap_set][victim][lag][index]) known = 0;
              acc += longint'(tap_value[band][tap_set][victim][lag][index]) * longint'(value);
            end
          end
      rounded = round_even(acc);
      if (rounded > 32767) high++;
      if (rounded < -32768) low++;
      if ((acc & 2047) == 1024) ties++;
      accs[victim] = acc;
      result[16*victim+:16] = finish(acc);
    end
    return result;
  endfunction

  // SWITCH HYPOTHESES
  // A switch executes at an unknown time between its frame reaching the node and its outcome reading DONE.
  // Each hypothesis is one order of switch executions and vector starts, and every result prunes them.
  function automatic hypothesis_t apply_switch(hypothesis_t state, int tap_set);
    hypothesis_t next;
    next = state;
    next.pending = tap_set == state.live ? NONE : tap_set;
    next.applied = state.applied + 1;
    return next;
  endfunction

  function automatic void add_unique(ref hypothesis_t list [$], input hypothesis_t item);
    foreach (list[index])
      if (list[index] == item) return;
    list.push_back(item);
  endfunction

  function automatic bit must_apply(int band, int from, longint accepted_ps);
    for (int index = from; index < events[band].size(); index++)
      if (events[band][index].done_ps < accepted_ps) return 1;
    return 0;
  endfunction

  function automatic void trim_events(int band);
    int least;
    hypothesis_t item;
    least = 1 << 30;
    foreach (hypotheses[band][index])
      if (hypotheses[band][index].applied < least) least = hypotheses[band][index].applied;
    while (least > 0 && events[band].size() > 0) begin
      void'(events[band].pop_front());
      least--;
      foreach (hypotheses[band][index]) begin
        item = hypotheses[band][index];
        item.applied--;
        hypotheses[band][index] = item;
      end
    end
  endfunction

  function automatic bit switch_outstanding(int band);
    for (int index = 0; index < 4; index++)
      if (entries[index].in_use && !entries[index].done_seen && entries[index].op == OP_SWITCH &&
          entries[index].band == band) return 1;
    return 0;
  endfunction

  function automatic void settle_band(int band);
    hypothesis_t next [$];
    hypothesis_t item;
    longint now;
    now = now_ps();
    if (expected_q[band].size() != 0) return;
    foreach (hypotheses[band][index]) begin
      item = hypotheses[band][index];
      while (item.applied < events[band].size() && events[band][item.applied].done_ps <= now)
        item = apply_switch(item, events[band][item.applied].tap_set);
      add_unique(next, item);
    end
    hypotheses[band] = next;
    trim_events(band);
    if (hypotheses[band].size() == 1 && events[band].size() == 0 && !switch_outstanding(band))
      command_states[band] = single_state(hypotheses[band][0].live, hypotheses[band][0].pending);
  endfunction

  function automatic void adopt_state(int band, int live, int pending);
    hypothesis_t start;
    start.live = live;
    start.pending = pending;
    start.applied = 0;
    hypotheses[band].delete();
    hypotheses[band].push_back(start);
    events[band].delete();
    command_states[band] = single_state(live, pending);
  endfunction

  function automatic void check_result(int band, entry_t item, logic [127:0] result);
    hypothesis_t work [$];
    hypothesis_t next [$];
    hypothesis_t every [$];
    hypothesis_t state;
    hypothesis_t candidate;
    logic [127:0] expected;
    bit known;
    int high;
    int low;
    int ties;
    longint accs [LINES];
    int from;
    string tried;
    tried = "";
    foreach (hypotheses[band][index]) work.push_back(hypotheses[band][index]);
    while (work.size() > 0) begin
      state = work.pop_front();
      from = state.applied;
      if (from < events[band].size() && events[band][from].header_ps < item.accepted_ps) begin
        work.push_back(apply_switch(state, events[band][from].tap_set));
        if (events[band][from].optional) begin
          candidate = state;
          candidate.applied = from + 1;
          work.push_back(candidate);
        end
      end
      if (!must_apply(band, from, item.accepted_ps)) begin
        candidate = state;
        if (item.first && candidate.pending != NONE) begin
          candidate.live = candidate.pending;
          candidate.pending = NONE;
        end
        expected = precode(item.history, band, candidate.live, item.accepted_ps, known, high, low, ties, accs);
        add_unique(every, candidate);
        if (known && expected == result) begin
          if (next.size() == 0) begin
            saturated_high += high;
            saturated_low += low;
            rounding_ties += ties;
            note_ties(band, accs);
          end
          add_unique(next, candidate);
        end else if (tried.len() < 600) begin
          tried = {tried, $sformatf("\n    set %0d%s: %h", candidate.live, known ? "" : " (unknown taps)", expected)};
        end
      end
    end
    if (next.size() == 0) begin
      fail(G_VECTORS, $sformatf("band %0d vector %0d (accepted %0.3f ns, first %0d, samples %h): got %h, expected one of:%s",
                                band, item.number, item.accepted_ps / 1000.0, item.first, item.history[127:0], result, tried));
      hypotheses[band] = every;
    end else begin
      pass(G_VECTORS);
      hypotheses[band] = next;
      if (report_switches && next.size() == 1 && next[0].live != used_set[band])
        $display("NOTE band %0d uses set %0d from vector %0d (first %0d, accepted %0.3f ns)", band, next[0].live,
                 item.number, item.first, item.accepted_ps / 1000.0);
      if (next.size() == 1) used_set[band] = next[0].live;
    end
    if (item.number == watched_vector[band]) begin
      watched_ok[band] = next.size() != 0;
      watched_set[band] = next.size() != 0 ? next[0].live : MIXED;
      foreach (next[index])
        if (next[index].live != watched_set[band]) watched_set[band] = MIXED;
    end
    trim_events(band);
  endfunction

  // VECTOR ACCEPTANCE
  function automatic void accept_beat(int band, bit first, logic [127:0] data);
    entry_t item;
    band_history[band] = {band_history[band][383:0], data};
    item.history = band_history[band];
    item.first = first;
    item.accepted_ps = now_ps();
    item.accepted_edge = core_edge;
    item.number = accepted_count[band];
    accepted_count[band]++;
    accepted_total++;
    expected_q[band].push_back(item);
    if (first) symbol_accepted_ps[band] = item.accepted_ps;
    if (item.number == watched_vector[band]) watched_ps[band] = item.accepted_ps;
    if (first) command_states[band] = promoted(command_states[band]);
  endfunction

  function automatic void check_output(int band, bit first, logic [127:0] data);
    entry_t item;
    if (expected_q[band].size() == 0) begin
      fail(G_VECTORS, $sformatf("band %0d: result %h appeared with no vector outstanding", band, data));
      return;
    end
    item = expected_q[band].pop_front();
    `EXPECT(G_VECTORS, first == item.first, $sformatf("band %0d vector %0d: m_axis_tuser %0d, input had %0d", band,
                                                      item.number, first, item.first))
    check_result(band, item, data);
    // the result is seen one edge after the edge that set m_axis_tvalid
    last_latency = int'(core_edge - item.accepted_edge) - 1;
    output_total++;
    if (record_outputs) output_edge[band].push_back(core_edge);
    if (item.number == watched_vector[band]) watched_edge[band] = core_edge;
    if (interval_on) begin
      if (interval_count[band] == 0) interval_first[band] = core_edge;
      interval_last[band] = core_edge;
      interval_count[band]++;
    end
    if (golden_on) begin
      if (golden_expected[band].size() == 0) fail(G_GOLDEN, $sformatf("band %0d: result %h beyond the golden cases", band, data));
      else begin
        logic [127:0] golden;
        golden = golden_expected[band].pop_front();
        `EXPECT(G_GOLDEN, data == golden, $sformatf("band %0d vector %0d: got %h, model gives %h", band, item.number, data, golden))
      end
    end
  endfunction

  // INPUT DRIVER
  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!rst_core_n) fail(G_RESET, "s_axis accepted a beat while rst_core_n is low");
      else accept_beat(s_axis_tid, s_axis_tuser, s_axis_tdata);
      if (tready_watch) begin
        tready_watch = 0;
        if (int'(core_edge - core_release_edge) > tready_rise_max) tready_rise_max = int'(core_edge - core_release_edge);
      end
      void'(beats.pop_front());
    end
    if (s_axis_tvalid && !s_axis_tready && rst_core_n) tready_low_edges++;
    if (interval_on) begin
      measured_edges++;
      if (!s_axis_tvalid) starved_edges++;
    end
    if (beats.size() > 0 && beats[0].ready_at <= core_edge + 1) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= beats[0].data;
      s_axis_tid <= beats[0].band;
      s_axis_tuser <= beats[0].first;
    end else begin
      s_axis_tvalid <= 0;
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
      s_axis_tid <= 2'($urandom);
      s_axis_tuser <= 1'($urandom);
    end
    scan_in <= 29'($urandom);
    core_edge <= core_edge + 1;
  end

  // OUTPUT MONITOR
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW = 3;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_left = 0;
  int long_stalls = 0;
  logic [130:0] held_output = 0;
  bit held_valid = 0;
  int held_resets = 0;

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if ($urandom_range(999) < 6) begin
          stall_left = $urandom_range(220, 80);
          long_stalls++;
          return 0;
        end
        return $urandom_range(99) < ready_percent;
      end
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (checks_on) begin
      if (!m_axis_tvalid)
        `EXPECT(G_IDLE, m_axis_tdata == 0 && m_axis_tid == 0 && !m_axis_tuser,
                $sformatf("m_axis_tvalid low with tdata %h tid %0d tuser %0d", m_axis_tdata, m_axis_tid, m_axis_tuser))
      if (!rst_core_n)
        `EXPECT(G_RESET, !m_axis_tvalid && !s_axis_tready, "m_axis_tvalid or s_axis_tready high while rst_core_n is low")
      if (held_valid && held_resets == core_resets)
        `EXPECT(G_STREAM, m_axis_tvalid && {m_axis_tuser, m_axis_tid, m_axis_tdata} == held_output,
                "m_axis result withdrawn or changed before it was accepted")
    end
    held_valid = m_axis_tvalid && !m_axis_tready && rst_core_n;
    held_output = {m_axis_tuser, m_axis_tid, m_axis_tdata};
    held_resets = core_resets;
    if (m_axis_tvalid && m_axis_tready && rst_core_n) check_output(m_axis_tid, m_axis_tuser, m_axis_tdata);
    m_axis_tready <= next_ready();
  end

  // CORE RESET EVENTS
  always @(negedge rst_core_n) begin
    core_fall_ps = now_ps();
    core_change_ps = core_fall_ps;
    core_resets++;
    flag_before_fall = flag_model;
    flag_model = 1;
    clear_core_side();
    for (int index = 0; index < 4; index++)
      if (entries[index].in_use && !entries[index].done_seen && entries[index].op == OP_TAP_WRITE)
        forget_tap(entries[index]);
    #0.1;
    if (checks_on)
      `EXPECT(G_RESET, !s_axis_tready && !m_axis_tvalid && m_axis_tdata == 0,
              "s_axis_tready or m_axis_tvalid not low right after rst_core_n fell")
  end

  always @(posedge rst_core_n) begin
    core_change_ps = now_ps();
    core_release_edge = core_edge;
    tready_watch = 1;
  end

  // TRAFFIC GENERATOR
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_PACED = 2;
  localparam int DATA_RANDOM = 0;
  localparam int DATA_FULL_SCALE = 1;
  localparam int DATA_SPARSE = 2;
  localparam int DATA_TIES = 3;
  localparam int DATA_ZERO = 4;
  localparam int DATA_HALVES = 5;
  int traffic_mode = TRAFFIC_OFF;
  bit [3:0] traffic_bands = 4'hf;
  int symbol_length = 8;
  int data_kind [BANDS] = '{default: DATA_RANDOM};
  int sparse_line = 2;
  int traffic_band = 0;
  int symbol_position [BANDS] = '{default: 0};
  longint next_beat_x2 = 0;

  function automatic int random_sample(int kind);
    int ties [8] = '{1024, -1024, 3072, -3072, 31744, -31744, 5120, -7168};
    case (kind)
      DATA_FULL_SCALE: begin
        case ($urandom_range(4))
          0: return 32767;
          1: return -32768;
          2: return -32767;
          default: return int'($signed(16'($urandom)));
        endcase
      end
      DATA_TIES: begin
        if ($urandom_range(3) != 0) return ties[$urandom_range(7)];
        if ($urandom_range(1) == 0) return $urandom_range(1) ? 32767 : -32768;
        return 1024 + 2048 * ($urandom_range(30) - 15);
      end
      default: begin
        if ($urandom_range(19) == 0) return $urandom_range(1) ? 32767 : -32768;
        return int'($signed(16'($urandom)));
      end
    endcase
  endfunction

  function automatic logic [127:0] make_samples(int kind);
    logic [127:0] data;
    data = 0;
    for (int lane = 0; lane < LINES; lane++) begin
      if (kind == DATA_ZERO) continue;
      if ((kind == DATA_SPARSE || kind == DATA_TIES) && lane != sparse_line) continue;
      data[16*lane+:16] = 16'(random_sample(kind));
    end
    return data;
  endfunction

  function automatic void push_beat(int band, bit first, logic [127:0] data, longint ready_at);
    beat_t beat;
    beat.data = data;
    beat.band = 2'(band);
    beat.first = first;
    beat.ready_at = ready_at;
    beats.push_back(beat);
  endfunction

  // DIRECTED TIES
  // Under a TAPS_HALVES set each victim has a single tap of 1 (2^-11), at lag 0 on its partner line (victim ^ 1),
  // so its result is own + partner / 2048. Each case is an own sample and a partner sample. A directed vector puts a
  // case on each pair of lines, with the own sample on the even line or on the odd one, and the band shifts the cases.
  localparam int HALF_CASES = 32;
  localparam int HALF_VECTORS = 2 * HALF_CASES / 4;
  int half_case [HALF_CASES][2] = '{
    '{0, 1024}, '{0, -1024}, '{1, 1024}, '{-1, -1024},
    '{0, 3072}, '{-2, 1024}, '{100, 1024}, '{101, 1024},
    '{-100, -1024}, '{-101, -1024}, '{32766, 1024}, '{32767, 1024},
    '{32767, 3072}, '{-32767, -1024}, '{-32768, -1024}, '{-32768, -3072},
    '{32767, 2047}, '{-32768, -2047}, '{32766, -1024}, '{-32767, 1024},
    // next to a tie: the fraction bits of the total hold a single one and the upper neighbour is odd
    '{4, 1025}, '{4, 1026}, '{4, 1028}, '{4, 1032}, '{4, 1040}, '{4, 1056}, '{4, 1088}, '{4, 1152},
    '{4, 1280}, '{4, 1536}, '{4, 2048}, '{-4, 1025}};
  int half_next [BANDS] = '{default: 0};

  // Directed vector NUMBER of a band. It reads no random number and changes nothing: Verilator 5.046 was seen to run
  // a function of a 128-bit result with side effects in a branch not taken.
  function automatic logic [127:0] half_vector(int band, int number);
    logic [127:0] data;
    int group;
    int own;
    int pick;
    data = 0;
    group = number % (HALF_VECTORS / 2);
    own = number / (HALF_VECTORS / 2);
    for (int pair = 0; pair < LINES / 2; pair++) begin
      pick = (4 * group + pair + band) % HALF_CASES;
      data[32*pair+16*own+:16] = 16'(half_case[pick][0]);
      data[32*pair+16*(1-own)+:16] = 16'(half_case[pick][1]);
    end
    return data;
  endfunction

  function automatic bit halves_sent();
    for (int band = 0; band < BANDS; band++)
      if (half_next[band] < 2 * HALF_VECTORS) return 0;
    return 1;
  endfunction

  // The ties of a checked result vector, by case, and by band and victim while traffic runs.
  function automatic void note_ties(int band, longint accs [LINES]);
    longint upper;
    longint rounded;
    bit tie_in_range;
    bit saturated;
    tie_in_range = 0;
    saturated = 0;
    for (int victim = 0; victim < LINES; victim++) begin
      rounded = round_even(accs[victim]);
      if (rounded > 32767 || rounded < -32768) saturated = 1;
      if ((accs[victim] & 2047) != 1024) continue;
      if (rounded <= 32767 && rounded >= -32768) tie_in_range = 1;
      upper = (accs[victim] + 1024) >>> 11;
      for (int index = 0; index < TIE_VALUES; index++)
        if ((accs[victim] >>> 10) == tie_value[index]) tie_seen[index]++;
      tie_seen[TIE_VALUES + (accs[victim] < 0 ? 2 : 0) + (upper[0] ? 0 : 1)]++;
      if (traffic_mode != TRAFFIC_OFF) tie_in_traffic[band][victim]++;
    end
    if (tie_in_range && saturated) tie_seen[TIE_CASES - 1]++;
  endfunction

  function automatic void generate_beat(longint ready_at);
    int band;
    int number;
    int kind;
    logic [127:0] data;
    band = traffic_band;
    for (int step = 0; step < BANDS && !traffic_bands[band]; step++) band = (band + 1) % BANDS;
    traffic_band = (band + 1) % BANDS;
    // on DATA_HALVES, directed vectors alternate with random ones
    kind = data_kind[band];
    number = half_next[band];
    if (kind == DATA_HALVES) half_next[band]++;
    if (kind == DATA_HALVES && number % 2 == 0 && number / 2 < HALF_VECTORS) data = half_vector(band, number / 2);
    else data = make_samples(kind == DATA_HALVES ? DATA_RANDOM : kind);
    push_beat(band, symbol_position[band] == 0, data, ready_at);
    symbol_position[band] = (symbol_position[band] + 1) % symbol_length;
  endfunction

  always @(negedge clk_core) begin
    if (traffic_mode == TRAFFIC_FULL && traffic_bands != 0)
      while (beats.size() < 4) generate_beat(0);
    else if (traffic_mode == TRAFFIC_PACED && traffic_bands != 0 && 2 * core_edge >= next_beat_x2) begin
      generate_beat((next_beat_x2 + 1) / 2);
      next_beat_x2 += 17;
    end
  end

  task automatic start_traffic(int mode);
    @(negedge clk_core);
    next_beat_x2 = 2 * core_edge;
    traffic_mode = mode;
  endtask

  task automatic stop_traffic();
    @(negedge clk_core);
    traffic_mode = TRAFFIC_OFF;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic bit core_idle();
    for (int band = 0; band < BANDS; band++)
      if (expected_q[band].size() != 0) return 0;
    return beats.size() == 0;
  endfunction

  task automatic drain_now(int limit);
    int waited;
    waited = 0;
    while (!core_idle() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!core_idle()) begin
      for (int band = 0; band < BANDS; band++)
        if (expected_q[band].size() != 0)
          fail(G_VECTORS, $sformatf("band %0d: %0d results never came out (first accepted %0.3f ns)", band,
                                    expected_q[band].size(), expected_q[band][0].accepted_ps / 1000.0));
      if (beats.size() != 0) fail(G_VECTORS, $sformatf("%0d input beats never accepted", beats.size()));
    end
    wait_core(20);
    for (int band = 0; band < BANDS; band++) settle_band(band);
  endtask

  // FEED-THROUGH
  logic [159:0] ft_previous [2] = '{default: 0};
  int ft_since_release = 0;
  bit ft_filled = 0;
  bit ft_fell = 0;
  int ft_refills = 0;

  always @(posedge clk_ft) begin
    if (!rst_ft_n) ft_since_release = 0;
    else if (ft_since_release < 1000) ft_since_release++;
    if (checks_on) begin
      if (!rst_ft_n || ft_fell || ft_since_release <= 2) begin
        `EXPECT(G_FT, ft_out_data == 0, $sformatf("ft_out_data %h not zero in or just after reset", ft_out_data))
        ft_filled = 0;
      end else if (ft_since_release <= 4 && !ft_filled && ft_out_data == 0) begin
        pass(G_FT);
      end else begin
        `EXPECT(G_FT, ft_out_data == ft_previous[1], $sformatf("ft_out_data %h, expected %h (two cycles late)%s", ft_out_data,
                                                          ft_previous[1], ft_filled ? "" : " after a reset"))
        if (!ft_filled && ft_since_release < 1000) ft_refills++;
        ft_filled = 1;
      end
    end
    ft_fell = 0;
    ft_previous[1] = ft_previous[0];
    ft_previous[0] = ft_in_data;
    ft_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  always @(negedge rst_ft_n) begin
    ft_fell = 1;
    ft_since_release = 0;
    #0.1;
    if (checks_on) `EXPECT(G_FT, ft_out_data == 0, "ft_out_data not zero right after rst_ft_n fell")
  end

  // RING NODE MODEL AND MONITOR
  ring_word_t ring_tx [$];
  frame_t frames [int];
  int next_frame = 1;
  int idle_percent = 25;
  int ring_in_frame = -1;
  ring_expect_t ring_expected = 0;
  bit ring_expect_free = 0;
  bit ring_fell = 0;
  int ring_since_release = 0;
  bit node_drop = 1;
  int node_position = 0;
  bit node_addressed = 0;
  int node_frame = -1;
  int ring_resets = 0;
  int stray_words = 0;

  function automatic void lose_frame(int frame);
    frame_t item;
    if (frame > 0 && frames.exists(frame) && frames[frame].status == FRAME_SENT) begin
      item = frames[frame];
      item.status = FRAME_LOST;
      frames[frame] = item;
    end
  endfunction

  function automatic void note_frame(int frame, int what, logic [31:0] value);
    frame_t item;
    if (frame <= 0 || !frames.exists(frame)) return;
    item = frames[frame];
    case (what)
      0: item.header_out = value;
      1: begin
        item.reply = value;
        item.status = FRAME_SERVED;
      end
      2: begin
        item.reply = value;
        item.status = FRAME_FORWARDED;
      end
      3: begin
        item.header_ps = now_ps();
        header_seen_ps = item.header_ps;
        headers_seen++;
      end
      default: begin
        item.reply_ps = now_ps();
        reply_seen_ps = item.reply_ps;
        item.core_low = !rst_core_n;
        item.core_change_ps = core_change_ps;
        item.core_fall_ps = core_fall_ps;
        item.flag = flag_model;
        item.flag_before = flag_before_fall;
      end
    endcase
    frames[frame] = item;
  endfunction

  function automatic ring_expect_t node_step();
    ring_expect_t predicted;
    logic [31:0] word;
    predicted = 0;
    ring_expect_free = 0;
    word = ring_in_data;
    if (!rst_ring_n || ring_since_release <= 2) begin
      if (ring_in_valid) lose_frame(ring_in_frame);
      if (node_position != 0) lose_frame(node_frame);
      node_drop = 1;
      node_position = 0;
      return predicted;
    end
    if (!ring_in_valid) return predicted;
    predicted.valid = 1;
    predicted.sof = ring_in_sof;
    predicted.data = word;
    if (ring_in_sof) begin
      if (node_position != 0) lose_frame(node_frame);
      node_frame = ring_in_frame;
      node_position = 1;
      node_drop = 0;
      node_addressed = !word[31] && word[30:24] == 0;
      if (!word[31]) predicted.data = word[30:24] == 0 ? word | 32'h8000_0000 : word - 32'h0100_0000;
      predicted.frame = node_frame;
      note_frame(node_frame, 3, 0);
    end else if (node_drop) begin
      lose_frame(ring_in_frame);
      predicted.valid = 0;
    end else if (node_position == 1) begin
      node_position = 2;
      predicted.frame = node_frame;
    end else if (node_position == 2) begin
      node_position = 0;
      predicted.frame = node_frame;
      predicted.reply = node_addressed;
      predicted.last = !node_addressed;
      note_frame(node_frame, 4, 0);
    end else begin
      // a valid word outside a frame is not specified
      stray_words++;
      ring_expect_free = 1;
    end
    return predicted;
  endfunction

  bit ring_check_free = 0;

  always @(posedge clk_ring) begin
    ring_word_t word;
    if (!rst_ring_n) ring_since_release = 0;
    else if (ring_since_release < 1000) ring_since_release++;

    // OUTPUT CHECK
    if (checks_on) begin
      if (!ring_out_valid)
        `EXPECT(G_IDLE, !ring_out_sof && ring_out_data == 0,
                $sformatf("ring_out_valid low with sof %0d data %h", ring_out_sof, ring_out_data))
      if (ring_fell || !rst_ring_n) begin
        `EXPECT(G_RESET, !ring_out_valid, "ring_out_valid high while rst_ring_n is asserted")
        if (ring_expected.reply || ring_expected.last) lose_frame(ring_expected.frame);
      end else if (!ring_check_free) begin
        if (!ring_expected.valid) begin
          `EXPECT(G_RING, !ring_out_valid, $sformatf("node forwarded sof %0d data %h where it must drop the word",
                                                     ring_out_sof, ring_out_data))
        end else begin
          `EXPECT(G_RING, ring_out_valid && ring_out_sof == ring_expected.sof &&
                          (ring_expected.reply || ring_out_data == ring_expected.data),
                  $sformatf("ring out valid %0d sof %0d data %h, expected sof %0d data %h", ring_out_valid, ring_out_sof,
                            ring_out_data, ring_expected.sof, ring_expected.data))
          if (ring_expected.reply) begin
            `EXPECT(G_RING, ring_out_valid && !ring_out_sof, "reply word of a served frame missing")
            if (ring_out_valid) note_frame(ring_expected.frame, 1, ring_out_data);
            else lose_frame(ring_expected.frame);
          end else if (ring_expected.last) begin
            note_frame(ring_expected.frame, 2, ring_out_data);
          end
          if (ring_expected.sof) note_frame(ring_expected.frame, 0, ring_out_data);
        end
      end
    end
    ring_fell = 0;

    // NODE MODEL
    ring_expected = node_step();
    ring_check_free = ring_expect_free;

    // DRIVE
    if (ring_tx.size() > 0 && $urandom_range(99) >= idle_percent) begin
      word = ring_tx.pop_front();
      ring_in_valid <= 1;
      ring_in_sof <= word.sof;
      ring_in_data <= word.data;
      ring_in_frame <= word.frame;
    end else begin
      ring_in_valid <= 0;
      ring_in_sof <= 1'($urandom);
      ring_in_data <= $urandom;
      ring_in_frame <= -1;
    end
  end

  always @(negedge rst_ring_n) begin
    ring_fell = 1;
    ring_since_release = 0;
    ring_resets++;
    for (int index = 0; index < 4; index++) begin
      if (entries[index].in_use && !entries[index].done_seen) lose_outcome(entries[index]);
      entries[index].in_use = 0;
      table_cleared[index] = 1;
    end
    next_seq = 0;
    scratch_model = 0;
    flag_model = 1;
    flag_before_fall = 1;
    #0.1;
    if (checks_on)
      `EXPECT(G_RESET, !ring_out_valid && !ring_out_sof && ring_out_data == 0, "ring_out not cleared right after rst_ring_n fell")
  end

  // TAP MODEL EFFECTS OF COMMANDS
  function automatic void set_tap(int band, int tap_set, int victim, int lag, int line, int value, bit known);
    if (tap_known[band][tap_set][victim][lag][line] != known ||
        (known && tap_value[band][tap_set][victim][lag][line] != value))
      set_changed_ps[band][tap_set] = now_ps();
    tap_value[band][tap_set][victim][lag][line] = value;
    tap_known[band][tap_set][victim][lag][line] = known;
  endfunction

  function automatic int signed_tap(int value);
    return int'($signed(12'(value)));
  endfunction

  function automatic void forget_tap(command_t command);
    if (command.line > 6) return;
    if (!(command.old_known && command.old_value == signed_tap(command.value)))
      set_tap(command.band, command.tap_set, command.victim, command.lag, command.line, 0, 0);
  endfunction

  // A command whose outcome a ring reset threw away may or may not have run.
  function automatic void lose_outcome(command_t command);
    if (command.op == OP_TAP_WRITE) forget_tap(command);
    if (command.op == OP_SWITCH) begin
      command_states[command.band] |= command.states;
      foreach (events[command.band][index])
        if (events[command.band][index].id == command.event_id) begin
          switch_event_t item;
          item = events[command.band][index];
          item.optional = 1;
          events[command.band][index] = item;
        end
    end
  endfunction

  function automatic command_t expectation(request_t request);
    command_t command;
    bit [80:0] states;
    command = 0;
    command.op = request.op;
    command.band = request.band;
    command.tap_set = request.tap_set;
    command.victim = request.victim;
    command.lag = request.lag;
    command.line = request.line;
    command.value = request.value;
    command.golden = request.golden;
    command.exact = request.exact;
    command.exact_data = request.exact_data;
    command.golden_outcome = request.outcome;
    states = command_states[request.band];
    case (request.op)
      OP_TAP_WRITE, OP_TAP_READ: begin
        if (request.line > 6) begin
          command.results[RESULT_BAD_ADDRESS] = 1;
        end else begin
          command.old_value = tap_value[request.band][request.tap_set][request.victim][request.lag][request.line];
          command.old_known = tap_known[request.band][request.tap_set][request.victim][request.lag][request.line];
          if (request.op == OP_TAP_READ) begin
            command.results[RESULT_OK] = 1;
            command.data = 16'(command.old_value);
            command.data_any = !command.old_known;
          end else begin
            for (int code = 0; code < 81; code++)
              if (states[code]) begin
                if (code_live(code) == request.tap_set) command.results[RESULT_REFUSED_LIVE] = 1;
                else if (code_pending(code) == request.tap_set) command.results[RESULT_REFUSED_PENDING] = 1;
                else command.results[RESULT_OK] = 1;
              end
          end
        end
      end
      OP_SWITCH: command.results[RESULT_OK] = 1;
      default: begin
        command.results[RESULT_OK] = 1;
        command.states = states;
      end
    endcase
    return command;
  endfunction

  function automatic void queue_effects(ref command_t command, input frame_t frame);
    switch_event_t item;
    if (command.op == OP_TAP_WRITE && command.line <= 6) begin
      if (command.results == 8'b1 << RESULT_OK)
        set_tap(command.band, command.tap_set, command.victim, command.lag, command.line, signed_tap(command.value), 1);
      else if (command.results[RESULT_OK])
        forget_tap(command);
    end
    if (command.op == OP_SWITCH) begin
      command.states = command_states[command.band];
      command_states[command.band] = after_switch(command_states[command.band], command.tap_set);
      item.tap_set = command.tap_set;
      item.header_ps = frame.header_ps;
      item.done_ps = NEVER;
      item.optional = 0;
      item.id = next_event;
      command.event_id = next_event;
      next_event++;
      events[command.band].push_back(item);
    end
  endfunction

  function automatic void outcome_effects(command_t command, int result, logic [15:0] data, longint at_ps);
    switch_event_t item;
    case (command.op)
      OP_TAP_WRITE: begin
        if (command.line > 6) return;
        if (result == RESULT_OK)
          set_tap(command.band, command.tap_set, command.victim, command.lag, command.line, signed_tap(command.value), 1);
        else if (result == RESULT_CORE_RESET)
          forget_tap(command);
        else if (command.results[RESULT_OK])
          set_tap(command.band, command.tap_set, command.victim, command.lag, command.line, command.old_value,
                  command.old_known);
      end
      OP_TAP_READ: begin
        if (result == RESULT_OK && command.data_any && command.line <= 6)
          set_tap(command.band, command.tap_set, command.victim, command.lag, command.line, signed_tap(int'(data)), 1);
      end
      OP_SWITCH: begin
        switch_result = result;
        switch_done_edge = core_edge;
        if (result == RESULT_OK)
          foreach (events[command.band][index])
            if (events[command.band][index].id == command.event_id) begin
              item = events[command.band][index];
              item.done_ps = at_ps;
              events[command.band][index] = item;
            end
      end
      default: ;
    endcase
  endfunction

  // OUTCOME CHECKS
  function automatic logic [15:0] status_mask(int op, logic [15:0] data);
    if (op != OP_ENGINE_STATUS) return 16'hffff;
    return {8'h00, data[7], {3{data[7]}}, data[3], {3{data[3]}}};
  endfunction


  function automatic void check_outcome(int index, logic [31:0] value, longint at_ps);
    command_t command;
    int result;
    bit data_ok;
    int live;
    int pending;
    command = entries[index];
    if (!command.in_use) begin
      if (table_cleared[index])
        `EXPECT(G_OUTCOME, value[31:30] == 0, $sformatf("OUTCOME%0d reads %h after the table was cleared", index, value))
      return;
    end
    `EXPECT(G_OUTCOME, value[23:16] == 8'(command.seq), $sformatf("OUTCOME%0d SEQ %0d, queued as %0d", index, value[23:16],
                                                                   command.seq))
    if (!value[31]) begin
      `EXPECT(G_OUTCOME, value[30], $sformatf("OUTCOME%0d in use reads %h, neither DONE nor WAITING", index, value))
      if (at_ps - command.queued_ps >= OUTCOME_LIMIT_PS) begin
        deadline_reads++;
        fail(G_DEADLINE, $sformatf("OUTCOME%0d (seq %0d, op %0d) not DONE %0.1f ns after queueing", index, command.seq,
                                   command.op, (at_ps - command.queued_ps) / 1000.0));
      end
      return;
    end
    result = value[27:24];
    last_data = value[15:0];
    if (at_ps - command.queued_ps >= OUTCOME_LIMIT_PS && !command.done_seen) begin
      deadline_reads++;
      pass(G_DEADLINE);
    end
    data_ok = 1;
    if (result == RESULT_OK && command.op == OP_TAP_READ)
      data_ok = command.data_any || value[15:0] == command.data || (command.data_two && value[15:0] == command.data_other);
    else if (result == RESULT_OK && command.op == OP_ENGINE_STATUS) begin
      live = value[7] ? int'(value[6:4]) : NONE;
      pending = value[3] ? int'(value[2:0]) : NONE;
      data_ok = command.states[state_code(live, pending)];
    end else
      data_ok = value[15:0] == 0;
    `EXPECT(G_OUTCOME, !value[30] && result < 8 &&
                       (command.results[result] || (result == RESULT_CORE_RESET && core_fall_ps >= command.queued_ps)),
            $sformatf("OUTCOME%0d (seq %0d, op %0d band %0d set %0d v%0d k%0d j%0d) reads %h, allowed results %b", index,
                      command.seq, command.op, command.band, command.tap_set, command.victim, command.lag, command.line,
                      value, command.results))
    if (command.op == OP_ENGINE_STATUS && result == RESULT_OK)
      `EXPECT(G_STATUS, data_ok, $sformatf("ENGINE_STATUS band %0d reads %h, allowed live/pending codes %h", command.band,
                                           value[15:0], command.states))
    else
      `EXPECT(G_OUTCOME, data_ok, $sformatf("OUTCOME%0d (op %0d band %0d set %0d v%0d k%0d j%0d) DATA %h, expected %h%s", index,
                                            command.op, command.band, command.tap_set, command.victim, command.lag,
                                            command.line, value[15:0], command.data,
                                            command.data_two ? $sformatf(" or %h", command.data_other) : ""))
    // A set field whose valid bit is low keeps the last set since the core reset, so with none given it reads zero.
    if (command.op == OP_ENGINE_STATUS && result == RESULT_OK && command.exact)
      `EXPECT(G_STATUS, value[15:0] == command.exact_data, $sformatf("ENGINE_STATUS band %0d reads %h, expected exactly %h",
                                                                     command.band, value[15:0], command.exact_data))
    if (command.golden && !command.done_seen)
      `EXPECT(G_GOLDEN, value[27:24] == command.golden_outcome[27:24] &&
                        (value[15:0] & status_mask(command.op, value[15:0])) == command.golden_outcome[15:0],
              $sformatf("command seq %0d: outcome %h, model gives %h", command.seq, value, command.golden_outcome))
    if (!command.done_seen) begin
      result_seen[result[2:0]]++;
      outcome_effects(command, result, value[15:0], at_ps);
      command.done_seen = 1;
      entries[index] = command;
    end
  endfunction

  // RING PROCESSOR
  task automatic send_frame(input logic [31:0] head, input logic [31:0] data, input bit with_reply, output int frame);
    ring_word_t word;
    frame_t item;
    if (!frame_now) @(negedge clk_ring);
    frame = next_frame;
    next_frame++;
    item = 0;
    item.status = FRAME_SENT;
    frames[frame] = item;
    word.sof = 1;
    word.data = head;
    word.frame = frame;
    ring_tx.push_back(word);
    word.sof = 0;
    word.data = data;
    ring_tx.push_back(word);
    if (with_reply) begin
      word.data = $urandom;
      ring_tx.push_back(word);
    end
  endtask

  task automatic await_frame(int frame, int limit = 300);
    int waited;
    frame_t item;
    waited = 0;
    while (frames[frame].status == FRAME_SENT && waited < limit) begin
      @(negedge clk_ring);
      waited++;
    end
    if (frames[frame].status == FRAME_SENT) begin
      fail(G_RING, $sformatf("frame %0d saw no reply within %0d ring cycles", frame, limit));
      item = frames[frame];
      item.status = FRAME_LOST;
      frames[frame] = item;
    end
  endtask

  task automatic ring_transact(input logic [31:0] head, input logic [31:0] data, output logic [31:0] reply, output frame_t item);
    int frame;
    send_frame(head, data, 1, frame);
    await_frame(frame);
    item = frames[frame];
    reply = item.reply;
    frames.delete(frame);
  endtask

  // CORE_IN_RESET is set from the third clk_ring edge after the fall and clear from the fifth
  // edge after the rise. Edges are 40 ns apart, so the third edge comes more than 80 ns after
  // the fall and the fifth more than 160 ns after the rise.
  function automatic int core_in_reset_at(frame_t item);
    if (item.core_low) return item.reply_ps - item.core_change_ps > CORE_FALL_WINDOW_PS ? 1 : 2;
    return item.reply_ps - item.core_change_ps > 4 * RING_PERIOD_PS ? 0 : 2;
  endfunction

  function automatic bit fall_in_window(frame_t item);
    return item.core_fall_ps <= item.reply_ps && item.reply_ps - item.core_fall_ps <= CORE_FALL_WINDOW_PS;
  endfunction

  task automatic ring_read(input int address, output logic [31:0] value);
    frame_t item;
    int in_reset;
    ring_transact(register_header(OP_REG_READ, address), $urandom, value, item);
    `EXPECT(G_REPLY, item.status == FRAME_SERVED, $sformatf("REG_READ %02h not served", address))
    if (item.status != FRAME_SERVED) return;
    case (address)
      REG_ID: `EXPECT(G_REPLY, value == NODE_ID, $sformatf("ID reads %h", value))
      REG_CONTROL: begin
        in_reset = core_in_reset_at(item);
        `EXPECT(G_REPLY, value[0] || !value[1], $sformatf("CONTROL reads %h, CORE_IN_RESET without CORE_RESET_FLAG", value))
        if (item.flag != 2 && !(fall_in_window(item) && item.flag_before != 1))
          `EXPECT(G_REPLY, value[0] == item.flag[0], $sformatf("CORE_RESET_FLAG reads %0d, expected %0d", value[0], item.flag))
        else if (flag_model == 2 && core_in_reset_at(item) == 0)
          flag_model = value[0];
        if (in_reset != 2)
          `EXPECT(G_REPLY, value[1] == in_reset[0], $sformatf("CORE_IN_RESET reads %0d, expected %0d", value[1], in_reset))
      end
      REG_QUEUE: begin
        int used;
        used = 0;
        for (int index = 0; index < 4; index++) used += entries[index].in_use;
        `EXPECT(G_REPLY, value[7:0] == 8'(next_seq) && value[10:8] == 3'(used),
                $sformatf("QUEUE reads %h, expected next sequence %0d and %0d unretired", value, next_seq, used))
      end
      REG_RETIRE: `EXPECT(G_REPLY, value == 0, $sformatf("RETIRE reads %h", value))
      REG_SCRATCH: `EXPECT(G_REPLY, value == scratch_model, $sformatf("SCRATCH reads %h, expected %h", value, scratch_model))
      REG_OUTCOME0, REG_OUTCOME0 + 1, REG_OUTCOME0 + 2, REG_OUTCOME0 + 3: check_outcome(address - REG_OUTCOME0, value, item.reply_ps);
      default: `EXPECT(G_REPLY, value == 0, $sformatf("unused address %02h reads %h", address, value))
    endcase
  endtask

  task automatic ring_write(input int address, input logic [31:0] value);
    logic [31:0] reply;
    frame_t item;
    int in_reset;
    ring_transact(register_header(OP_REG_WRITE, address), value, reply, item);
    `EXPECT(G_REPLY, item.status == FRAME_SERVED && reply[31:28] == REPLY_DONE && reply[27:8] == 0,
            $sformatf("REG_WRITE %02h: reply %h, status %0d", address, reply, item.status))
    if (item.status != FRAME_SERVED) return;
    case (address)
      REG_CONTROL: begin
        in_reset = core_in_reset_at(item);
        if (value[0] && in_reset == 0 && core_fall_ps <= item.reply_ps) flag_model = 0;
        else if (value[0] && in_reset == 2 && flag_model != 0) flag_model = 2;
      end
      REG_RETIRE: begin
        for (int index = 0; index < 4; index++)
          if (value[index] && entries[index].in_use && entries[index].done_seen) entries[index].in_use = 0;
      end
      REG_SCRATCH: scratch_model = value;
      default: ;
    endcase
  endtask

  // Within two clk_ring edges of a fall of rst_core_n the reply can still be the one without
  // the reset, judged by the flag as it stood before the fall.
  function automatic bit [7:0] allowed_replies(frame_t item);
    bit [7:0] codes;
    bit normal;
    bit recent;
    codes = 0;
    recent = fall_in_window(item);
    if (item.core_low || item.flag != 0) codes[REPLY_CORE_RESET] = 1;
    if (recent) normal = item.flag_before != 1;
    else normal = !item.core_low && item.flag != 1;
    if (normal || (codes[REPLY_CORE_RESET] && entries[next_seq % 4].in_use)) begin
      if (entries[next_seq % 4].in_use) codes[REPLY_BUSY] = 1;
      else if (normal) codes[REPLY_QUEUED] = 1;
    end
    return codes;
  endfunction

  task automatic ring_issue(input request_t request, output int code);
    logic [31:0] head;
    logic [31:0] reply;
    frame_t item;
    command_t command;
    bit [7:0] codes;
    int index;
    settle_band(request.band);
    command = expectation(request);
    head = tap_header(request.op, request.band, request.tap_set, request.victim, request.lag, request.line);
    ring_transact(head, {20'($urandom), 12'(request.value)}, reply, item);
    code = item.status == FRAME_SERVED ? int'(reply[31:28]) : 0;
    codes = allowed_replies(item);
    `EXPECT(G_REPLY, item.status == FRAME_SERVED, $sformatf("command op %0d band %0d not served", request.op, request.band))
    if (item.status != FRAME_SERVED) return;
    `EXPECT(G_REPLY, codes[code[2:0]] && code < 8 && reply[27:8] == 0 && (code != REPLY_QUEUED || reply[7:0] == 8'(next_seq)),
            $sformatf("command op %0d band %0d: reply %h, allowed codes %b, next sequence %0d", request.op, request.band,
                      reply, codes, next_seq))
    if (code == REPLY_QUEUED) begin
      index = next_seq % 4;
      command.in_use = 1;
      command.seq = next_seq;
      command.queued_ps = item.reply_ps;
      next_seq = (next_seq + 1) % 256;
      table_cleared[index] = 0;
      // A core reset that fell after the queue instant, or so shortly before it that the reply
      // still read QUEUED, has already wiped what this command would set up, and the flush must
      // end it before it runs.
      if (core_fall_ps + CORE_FALL_WINDOW_PS < item.reply_ps) begin
        queue_effects(command, item);
      end else begin
        if (command.op == OP_TAP_WRITE) forget_tap(command);
        command.results = 8'b1 << RESULT_CORE_RESET;
      end
      entries[index] = command;
    end
  endtask

  function automatic int oldest_waiting();
    int oldest;
    oldest = -1;
    for (int index = 0; index < 4; index++)
      if (entries[index].in_use && !entries[index].done_seen &&
          (oldest < 0 || entries[index].queued_ps < entries[oldest].queued_ps)) oldest = index;
    return oldest;
  endfunction

  function automatic bit any_in_use();
    for (int index = 0; index < 4; index++)
      if (entries[index].in_use) return 1;
    return 0;
  endfunction

  task automatic ring_retire();
    logic [3:0] mask;
    mask = 0;
    for (int index = 0; index < 4; index++)
      if (entries[index].in_use && entries[index].done_seen) mask[index] = 1;
    if (mask != 0) ring_write(REG_RETIRE, {$urandom, 4'b0} | 32'(mask));
  endtask

  task automatic ring_collect();
    int oldest;
    logic [31:0] value;
    oldest = oldest_waiting();
    if (oldest >= 0) ring_read(REG_OUTCOME0 + oldest, value);
    ring_retire();
  endtask

  request_t requests [$];
  int collected = 0;

  task automatic ring_run();
    int code;
    int used;
    int guard;
    request_t request;
    guard = 0;
    while ((requests.size() > 0 || any_in_use()) && guard < 100000) begin
      guard++;
      used = 0;
      for (int index = 0; index < 4; index++) used += entries[index].in_use;
      if (requests.size() > 0 && used < 4 && !entries[next_seq % 4].in_use && flag_model == 0 && rst_core_n) begin
        request = requests.pop_front();
        ring_issue(request, code);
        if (code != REPLY_QUEUED) begin
          requests.push_front(request);
          ring_collect();
        end
      end else if (requests.size() > 0 && !any_in_use() && (flag_model != 0 || !rst_core_n)) begin
        break;
      end else begin
        ring_collect();
      end
      collected++;
      if (collected % 32 == 0) begin
        logic [31:0] value;
        ring_read(REG_QUEUE, value);
      end
    end
    if (guard >= 100000) fail(G_OUTCOME, "commands did not complete");
  endtask

  function automatic request_t make_request(int op, int band, int tap_set = 0, int victim = 0, int lag = 0, int line = 0,
                                            int value = 0);
    request_t request;
    request = 0;
    request.op = op;
    request.band = band;
    request.tap_set = tap_set;
    request.victim = victim;
    request.lag = lag;
    request.line = line;
    request.value = value;
    return request;
  endfunction

  task automatic command(int op, int band, int tap_set = 0, int victim = 0, int lag = 0, int line = 0, int value = 0);
    requests.push_back(make_request(op, band, tap_set, victim, lag, line, value));
    run_requests();
  endtask

  task automatic ring_clear_flag();
    logic [31:0] value;
    int tries;
    tries = 0;
    value = 32'h2;
    while (value[1] && tries < 60) begin
      ring_read(REG_CONTROL, value);
      tries++;
    end
    `EXPECT(G_RESET, !value[1], "CORE_IN_RESET never fell after the core reset ended")
    ring_write(REG_CONTROL, 32'h1);
    ring_read(REG_CONTROL, value);
    `EXPECT(G_RESET, value[0] == 0, "CORE_RESET_FLAG still set after a write of 1")
    flag_model = 0;
  endtask

  task automatic status_all();
    for (int band = 0; band < BANDS; band++) requests.push_back(make_request(OP_ENGINE_STATUS, band));
    run_requests();
  endtask

  task automatic status_exact(int band, logic [15:0] data);
    request_t request;
    request = make_request(OP_ENGINE_STATUS, band);
    request.exact = 1;
    request.exact_data = data;
    requests.push_back(request);
    run_requests();
  endtask

  task automatic status_all_after_reset();
    for (int band = 0; band < BANDS; band++) status_exact(band, 16'h0000);
  endtask

  // TAP LOADS
  localparam int TAPS_RANDOM = 0;
  localparam int TAPS_MAX = 1;
  localparam int TAPS_EXTREMES = 2;
  localparam int TAPS_TIES = 3;
  localparam int TAPS_HALVES = 4;

  function automatic int random_tap(int kind, int victim, int lag, int index = 0);
    int extremes [5] = '{-2048, 2047, -1, 1, 0};
    case (kind)
      TAPS_MAX: return 2047;
      TAPS_HALVES: return lag == 0 && disturber_line(victim, index) == (victim ^ 1) ? 1 : 0;
      TAPS_EXTREMES: return $urandom_range(3) == 0 ? int'($urandom_range(4095)) - 2048 : extremes[$urandom_range(4)];
      TAPS_TIES: begin
        if (victim < 2) return lag == 0 ? 1 : 0;
        if (victim < 5) return lag == 0 ? -1 : 0;
        return victim == 7 ? -2048 : 2047;
      end
      default: return $urandom_range(9) == 0 ? extremes[$urandom_range(1)] : int'($urandom_range(4095)) - 2048;
    endcase
  endfunction

  task automatic ring_load_set(int band, int tap_set, int kind);
    for (int victim = 0; victim < LINES; victim++)
      for (int lag = 0; lag < LAGS; lag++)
        for (int index = 0; index < DISTURBERS; index++)
          requests.push_back(make_request(OP_TAP_WRITE, band, tap_set, victim, lag, index,
                                          random_tap(kind, victim, lag, index)));
  endtask

  // Only the taps of one disturber line are loaded, so the data must carry samples on that line alone.
  task automatic ring_load_sparse(int band, int tap_set, int line, int kind, int skip_last);
    int count;
    count = 0;
    for (int victim = 0; victim < LINES; victim++)
      for (int lag = 0; lag < LAGS; lag++)
        if (victim != line) begin
          if (count < 28 - skip_last)
            requests.push_back(make_request(OP_TAP_WRITE, band, tap_set, victim, lag, disturber_index(victim, line),
                                            random_tap(kind, victim, lag, disturber_index(victim, line))));
          count++;
        end
  endtask

  // FRAME HELPERS FOR RESET AND FRAMING TESTS
  task automatic push_word(bit sof, logic [31:0] data, int frame = -1);
    ring_word_t word;
    word.sof = sof;
    word.data = data;
    word.frame = frame;
    ring_tx.push_back(word);
  endtask

  task automatic ring_partial(input logic [31:0] head, input logic [31:0] data, input int count, output int frame);
    frame_t item;
    if (!frame_now) @(negedge clk_ring);
    frame = next_frame;
    next_frame++;
    item = 0;
    item.status = FRAME_SENT;
    frames[frame] = item;
    push_word(1, head, frame);
    if (count > 1) push_word(0, data, frame);
    if (count > 2) push_word(0, $urandom, frame);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic wait_until_ps(longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now) #((time_ps - now) / 1000.0);
  endtask

  // SERVICE PROCESS
  // Each call of a task is inlined by the simulator, so the ring processor, tap loads and drain run in this one process
  // and the tests only hand work to it.
  localparam int DO_NOTHING = 0;
  localparam int DO_READ = 1;
  localparam int DO_WRITE = 2;
  localparam int DO_ISSUE = 3;
  localparam int DO_RUN = 4;
  localparam int DO_CLEAR_FLAG = 5;
  localparam int DO_TRANSACT = 6;
  localparam int DO_PARTIAL = 7;
  localparam int DO_RETIRE = 8;
  localparam int DO_DRAIN = 9;
  localparam int DO_LOAD_SET = 10;
  localparam int DO_LOAD_SPARSE = 11;
  int service_op = DO_NOTHING;
  logic [31:0] service_word [2] = '{default: 0};
  int service_number = 0;
  int service_load [5] = '{default: 0};
  request_t service_request = 0;
  frame_t service_item = 0;

  initial begin
    forever begin
      wait (service_op != DO_NOTHING);
      case (service_op)
        DO_READ: ring_read(service_number, service_word[0]);
        DO_WRITE: ring_write(service_number, service_word[0]);
        DO_ISSUE: ring_issue(service_request, service_number);
        DO_RUN: ring_run();
        DO_CLEAR_FLAG: ring_clear_flag();
        DO_TRANSACT: ring_transact(service_word[0], service_word[1], service_word[0], service_item);
        DO_PARTIAL: ring_partial(service_word[0], service_word[1], service_number, service_number);
        DO_RETIRE: ring_retire();
        DO_DRAIN: drain_now(service_number);
        DO_LOAD_SET: ring_load_set(service_load[0], service_load[1], service_load[2]);
        DO_LOAD_SPARSE: ring_load_sparse(service_load[0], service_load[1], service_load[2], service_load[3], service_load[4]);
        default: ;
      endcase
      service_op = DO_NOTHING;
    end
  end

  task automatic serve(int op);
    service_op = op;
    wait (service_op == DO_NOTHING);
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    service_number = address;
    serve(DO_READ);
    value = service_word[0];
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    service_number = address;
    service_word[0] = value;
    serve(DO_WRITE);
  endtask

  task automatic issue(input request_t request, output int code);
    service_request = request;
    serve(DO_ISSUE);
    code = service_number;
  endtask

  task automatic run_requests();
    serve(DO_RUN);
  endtask

  task automatic clear_flag();
    serve(DO_CLEAR_FLAG);
  endtask

  task automatic transact(input logic [31:0] head, input logic [31:0] data, output logic [31:0] reply, output frame_t item);
    service_word[0] = head;
    service_word[1] = data;
    serve(DO_TRANSACT);
    reply = service_word[0];
    item = service_item;
  endtask

  task automatic send_partial(input logic [31:0] head, input logic [31:0] data, input int count, output int frame);
    service_word[0] = head;
    service_word[1] = data;
    service_number = count;
    serve(DO_PARTIAL);
    frame = service_number;
  endtask

  task automatic retire_done();
    serve(DO_RETIRE);
  endtask

  task automatic drain(int limit = 40000);
    service_number = limit;
    serve(DO_DRAIN);
  endtask

  task automatic load_set(int band, int tap_set, int kind, bit run = 1);
    service_load = '{band, tap_set, kind, 0, 0};
    serve(DO_LOAD_SET);
    if (run) run_requests();
  endtask

  task automatic load_sparse(int band, int tap_set, int line, int kind, int skip_last = 0, bit run = 1);
    service_load = '{band, tap_set, line, kind, skip_last};
    serve(DO_LOAD_SPARSE);
    if (run) run_requests();
  endtask

  // START-UP AND REPORT
  task automatic start_up();
    clear_core_side();
    fork
      begin
        #41.3 rst_ft_n = 1;
      end
      begin
        #93.7 rst_core_n = 1;
      end
      begin
        #131.9 rst_ring_n = 1;
      end
    join
    core_change_ps = now_ps();
    tready_watch = 0;
    m_axis_tready = 1;
    repeat (12) @(negedge clk_ring);
    clear_flag();
    begin
      logic [31:0] value;
      read_register(REG_ID, value);
    end
  endtask

  task automatic finish_run();
    bit missing;
    missing = 0;
    $display("SUMMARY run %s seed %0d: %0d vectors in, %0d results checked, %0d ring resets, %0d core resets",
             test_name, seed, accepted_total, output_total, ring_resets, core_resets);
    for (int group = 0; group < GROUPS; group++) begin
      if (passes[group] + failures[group] > 0 || required[group])
        $display("CHECK %-16s %0d passed, %0d failed", group_name[group], passes[group], failures[group]);
      if (required[group] && passes[group] == 0) begin
        $display("ERROR check group %s ran no check in this run", group_name[group]);
        missing = 1;
      end
    end
    if (errors == 0 && !missing) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // WORKLOAD
  task automatic test_workload();
    int most_latency;
    real interval;
    real worst_interval;
    required = 1 << G_VECTORS | 1 << G_FIGURE | 1 << G_STATUS | 1 << G_RING | 1 << G_FT | 1 << G_IDLE;
    start_up();
    symbol_length = 8;
    start_traffic(TRAFFIC_FULL);
    wait_core(300);

    // taps load and switch under sustained traffic
    for (int band = 0; band < BANDS; band++) interval_count[band] = 0;
    interval_on = 1;
    for (int band = 0; band < BANDS; band++) load_set(band, band + 1, TAPS_RANDOM, 0);
    run_requests();
    for (int band = 0; band < BANDS; band++) requests.push_back(make_request(OP_SWITCH, band, band + 1));
    run_requests();
    wait_core(3 * 8 * 34);
    interval_on = 0;
    stop_traffic();
    drain();
    for (int band = 0; band < BANDS; band++)
      `EXPECT(G_STATUS, command_states[band] == single_state(band + 1, NONE),
              $sformatf("band %0d results do not show set %0d live", band, band + 1))
    status_all();

    // latency of single vectors
    most_latency = 0;
    for (int round = 0; round < 3; round++)
      for (int band = 0; band < BANDS; band++) begin
        @(negedge clk_core);
        push_beat(band, 0, make_samples(DATA_RANDOM), 0);
        drain();
        if (last_latency > most_latency) most_latency = last_latency;
      end

    worst_interval = 0;
    for (int band = 0; band < BANDS; band++) begin
      `EXPECT(G_FIGURE, interval_count[band] > 20, $sformatf("band %0d: only %0d results in the window", band, interval_count[band]))
      if (interval_count[band] > 1) begin
        interval = real'(interval_last[band] - interval_first[band]) / real'(interval_count[band] - 1);
        $display("NOTE band %0d: %0d results, %0.2f cycles apart on average", band, interval_count[band], interval);
        if (interval > worst_interval) worst_interval = interval;
      end
    end
    `EXPECT(G_FIGURE, starved_edges == 0 && measured_edges > 0,
            $sformatf("s_axis_tvalid was low in %0d of %0d measured cycles", starved_edges, measured_edges))
    $display("FIGURE vector_interval_cycles %0.2f", worst_interval);
    $display("FIGURE latency_cycles %0d", most_latency);
    `EXPECT(G_FIGURE, worst_interval <= 34.0, $sformatf("vector interval %0.2f cycles is above 34", worst_interval))
    `EXPECT(G_FIGURE, most_latency > 0 && most_latency <= 49, $sformatf("latency %0d cycles is above 49", most_latency))
  endtask

  // BACK TO BACK
  task automatic test_backtoback();
    longint start;
    required = 1 << G_VECTORS | 1 << G_OUTCOME;
    start_up();
    load_set(0, 2, TAPS_RANDOM, 0);
    load_set(1, 5, TAPS_RANDOM, 0);
    requests.push_back(make_request(OP_SWITCH, 0, 2));
    requests.push_back(make_request(OP_SWITCH, 1, 5));
    run_requests();

    // fastest rate on one band
    record_outputs = 1;
    @(negedge clk_core);
    for (int number = 0; number < 24; number++) push_beat(0, number % 12 == 0, make_samples(DATA_RANDOM), 0);
    drain();
    for (int number = 1; number < output_edge[0].size(); number++)
      `EXPECT(G_SCENARIO, output_edge[0][number] - output_edge[0][number - 1] <= 34,
              $sformatf("back-to-back results %0d cycles apart", output_edge[0][number] - output_edge[0][number - 1]))

    // the sample period on another band
    @(negedge clk_core);
    start = core_edge + 2;
    for (int number = 0; number < 24; number++)
      push_beat(1, number % 12 == 0, make_samples(DATA_FULL_SCALE), start + 34 * number);
    drain();

    // every band at the fastest rate, then at the sample period
    symbol_length = 6;
    start_traffic(TRAFFIC_FULL);
    wait_core(20 * 32);
    stop_traffic();
    drain();
    start_traffic(TRAFFIC_PACED);
    wait_core(20 * 34);
    stop_traffic();
    drain();
  endtask

  // STALLS
  task automatic test_stalls();
    required = 1 << G_VECTORS | 1 << G_STREAM | 1 << G_SCENARIO;
    start_up();
    symbol_length = 8;
    ready_mode = READY_STALLS;
    ready_percent = 60;
    start_traffic(TRAFFIC_PACED);
    wait_core(5000);
    ready_mode = READY_LOW;
    wait_core(300);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    wait_core(1500);
    ready_mode = READY_STALLS;
    ready_percent = 90;
    wait_core(4000);
    stop_traffic();
    ready_mode = READY_ALWAYS;
    drain();
    $display("NOTE %0d long stalls, s_axis_tready low under a waiting beat in %0d cycles", long_stalls, tready_low_edges);
    `EXPECT(G_SCENARIO, tready_low_edges > 0, "s_axis_tready never fell under output stalls")
    `EXPECT(G_SCENARIO, long_stalls > 0, "no stall of 80 cycles or more was applied")
  endtask

  // TAPS

  task automatic test_taps();
    int code;
    int values [6] = '{-2048, 2047, -1, 1, 'h5a5, 0};
    int reads [4] = '{0, 1, 2, 4};
    logic [31:0] value;
    required = 1 << G_VECTORS | 1 << G_OUTCOME | 1 << G_STATUS | 1 << G_DEADLINE | 1 << G_REPLY | 1 << G_SCENARIO;
    start_up();
    status_all();

    // per-band switch timing
    // Symbols are two vectors long, so the bands tend to switch at different symbol starts.
    sparse_line = 2;
    for (int band = 0; band < BANDS; band++) begin
      load_sparse(band, 5, 2, TAPS_RANDOM, 0, 0);
      load_sparse(band, 1, 2, TAPS_RANDOM, 0, 0);
    end
    run_requests();
    data_kind = '{default: DATA_SPARSE};
    symbol_length = 2;
    report_switches = 1;
    start_traffic(TRAFFIC_PACED);
    for (int round = 0; round < 2; round++) begin
      wait_core(200 + $urandom_range(300));
      for (int band = 0; band < BANDS; band++) requests.push_back(make_request(OP_SWITCH, band, round == 0 ? 5 : 1));
      run_requests();
      wait_core(600);
    end
    stop_traffic();
    drain();
    report_switches = 0;
    for (int band = 0; band < BANDS; band++)
      `EXPECT(G_STATUS, command_states[band] == single_state(1, NONE), $sformatf("band %0d did not end on set 1", band))
    status_all();

    // writes, reads back and sign extension
    for (int index = 0; index < 6; index++)
      requests.push_back(make_request(OP_TAP_WRITE, 2, 3, index, index % 4, index, values[index]));
    for (int index = 0; index < 6; index++)
      requests.push_back(make_request(OP_TAP_READ, 2, 3, index, index % 4, index));
    run_requests();

    // addresses outside the memory
    command(OP_TAP_WRITE, 2, 3, 1, 1, 7, 'h123);
    command(OP_TAP_READ, 2, 3, 1, 1, 7);
    command(OP_TAP_READ, 2, 3, 1, 1, 1);

    // refused writes and switch rules on band 0, live set 1
    command(OP_TAP_WRITE, 0, 1, 0, 0, 1, 'h3c3);
    command(OP_TAP_READ, 0, 1, 0, 0, 1);
    // The band is quiet here, so ENGINE_STATUS is known to the bit: live set 1, and the
    // pending field keeps the last pending set after a cancel.
    command(OP_SWITCH, 0, 3);
    status_exact(0, 16'h009b);
    command(OP_TAP_WRITE, 0, 3, 2, 1, 4, 100);
    command(OP_SWITCH, 0, 4);
    status_exact(0, 16'h009c);
    command(OP_TAP_WRITE, 0, 3, 2, 1, 4, 100);
    command(OP_SWITCH, 0, 1);
    status_exact(0, 16'h0094);
    command(OP_TAP_READ, 0, 3, 2, 1, 4);
    `EXPECT(G_SCENARIO, command_states[0] == single_state(1, NONE), "band 0 state after the switch rules")

    // writes queued right before a switch all land before it
    load_sparse(1, 6, 2, TAPS_RANDOM, 3);
    idle_percent = 0;
    requests.push_back(make_request(OP_TAP_WRITE, 1, 6, 7, 1, disturber_index(7, 2), random_tap(TAPS_RANDOM, 7, 1)));
    requests.push_back(make_request(OP_TAP_WRITE, 1, 6, 7, 2, disturber_index(7, 2), random_tap(TAPS_RANDOM, 7, 2)));
    requests.push_back(make_request(OP_TAP_WRITE, 1, 6, 7, 3, disturber_index(7, 2), random_tap(TAPS_RANDOM, 7, 3)));
    requests.push_back(make_request(OP_SWITCH, 1, 6));
    run_requests();
    idle_percent = 25;
    traffic_bands = 4'b0010;
    symbol_length = 4;
    start_traffic(TRAFFIC_PACED);
    wait_core(6 * 4 * 34);
    stop_traffic();
    drain();
    traffic_bands = 4'hf;
    `EXPECT(G_STATUS, command_states[1] == single_state(6, NONE), "band 1 results do not show set 6 live")

    // queue limit, retire and time to DONE under full traffic
    symbol_length = 64;
    start_traffic(TRAFFIC_FULL);
    wait_core(200);
    idle_percent = 0;
    for (int index = 0; index < 4; index++) begin
      issue(make_request(OP_TAP_READ, 2, 3, reads[index], reads[index] % 4, reads[index]), code);
      `EXPECT(G_SCENARIO, code == REPLY_QUEUED, $sformatf("read %0d of four was not queued", index))
    end
    issue(make_request(OP_ENGINE_STATUS, 3), code);
    `EXPECT(G_SCENARIO, code == REPLY_BUSY, $sformatf("fifth command answered %0d, not BUSY", code))
    read_register(REG_QUEUE, value);
    write_register(REG_RETIRE, 32'h1 << ((next_seq + 3) % 4));
    read_register(REG_QUEUE, value);
    for (int step = 0; step < 4; step++) begin
      int index;
      index = (next_seq + step) % 4;
      wait_until_ps(entries[index].queued_ps + OUTCOME_LIMIT_PS - 140_000);
      read_register(REG_OUTCOME0 + index, value);
      `EXPECT(G_SCENARIO, value[31], $sformatf("OUTCOME%0d not DONE 3.2 us after queueing", index))
    end
    for (int index = 0; index < 4; index++) begin
      read_register(REG_OUTCOME0 + index, value);
      `EXPECT(G_SCENARIO, value[31] && value[15:0] == 16'(values[reads[(index + 4 - next_seq % 4) % 4]]),
              $sformatf("OUTCOME%0d reads %h, its own read data lost", index, value))
    end
    retire_done();
    read_register(REG_QUEUE, value);
    issue(make_request(OP_ENGINE_STATUS, 3), code);
    `EXPECT(G_SCENARIO, code == REPLY_QUEUED, "command after RETIRE was not queued")
    run_requests();
    idle_percent = 25;
    stop_traffic();
    drain();
    `EXPECT(G_DEADLINE, deadline_reads >= 4, $sformatf("only %0d outcome reads at the 3.2 us limit", deadline_reads))
    `EXPECT(G_SCENARIO, result_seen[RESULT_REFUSED_LIVE] > 0 && result_seen[RESULT_REFUSED_PENDING] > 0 &&
                        result_seen[RESULT_BAD_ADDRESS] > 1, "a refusal kind was never returned")
  endtask

  // CORE RESET
  bit writes_issued = 0;

  task automatic test_core_reset();
    int code;
    longint queued;
    longint offset;
    logic [31:0] value;
    required = 1 << G_VECTORS | 1 << G_RESET | 1 << G_OUTCOME | 1 << G_STATUS | 1 << G_REPLY | 1 << G_FT;
    start_up();
    sparse_line = 2;
    load_sparse(0, 1, 2, TAPS_RANDOM, 0, 0);
    load_sparse(3, 2, 2, TAPS_RANDOM, 0, 0);
    run_requests();
    data_kind = '{default: DATA_SPARSE};
    symbol_length = 4;
    start_traffic(TRAFFIC_PACED);
    wait_core(300);
    tready_rise_max = 0;

    for (int iteration = 0; iteration < 14; iteration++) begin
      // a switch in flight, and writes queued behind it while the reset comes
      issue(make_request(OP_SWITCH, 3, 2), code);
      queued = entries[(next_seq + 3) % 4].queued_ps;
      offset = iteration < 12 ? 60_000 + iteration * 20_000 + $urandom_range(20_000) : (iteration - 11) * 400_000;
      writes_issued = 0;
      fork
        begin
          for (int index = 0; index < 3; index++)
            issue(make_request(OP_TAP_WRITE, 1, 6, index, iteration % 4, index, int'($urandom_range(4095)) - 2048), code);
          writes_issued = 1;
        end
      join_none
      wait_until_ps(queued + offset);
      #($urandom_range(7000) / 1000.0);
      rst_core_n = 0;
      wait (writes_issued);

      if (iteration % 3 == 0) begin
        wait_ring(4);
        read_register(REG_CONTROL, value);
        issue(make_request(OP_ENGINE_STATUS, 0), code);
        write_register(REG_CONTROL, 1);
        read_register(REG_CONTROL, value);
        wait_ring(2);
      end else begin
        wait_core($urandom_range(30, 2));
      end
      #($urandom_range(7000) / 1000.0);
      if (beats.size() == 0) push_beat(0, 0, make_samples(DATA_SPARSE), 0);
      rst_core_n = 1;

      // refused until the flag is cleared, then nothing comes back
      issue(make_request(OP_ENGINE_STATUS, 0), code);
      switch_result = NONE;
      run_requests();
      $display("NOTE core reset %0.1f ns after a switch was queued: switch %0s", (core_fall_ps - queued) / 1000.0,
               switch_result == RESULT_OK ? "done before it" : switch_result == RESULT_CORE_RESET ? "ended CORE_RESET" : "not seen");
      clear_flag();
      status_all_after_reset();
      wait_core(300);
      command(OP_ENGINE_STATUS, 3);
    end
    $display("NOTE %0d commands ended CORE_RESET; s_axis took a beat at most %0d cycles after rst_core_n rose",
             result_seen[RESULT_CORE_RESET], tready_rise_max);
    `EXPECT(G_OUTCOME, result_seen[RESULT_CORE_RESET] >= 12, "too few queued commands ended with CORE_RESET")
    `EXPECT(G_RESET, tready_rise_max > 0 && tready_rise_max <= 8,
            $sformatf("s_axis_tready rose %0d cycles after the reset ended", tready_rise_max))

    // the set loaded before the resets survives them
    command(OP_SWITCH, 0, 1);
    wait_core(8 * 4 * 34);
    stop_traffic();
    drain();
    `EXPECT(G_STATUS, command_states[0] == single_state(1, NONE), "band 0 results do not show set 1 live after the resets")
    status_all();
    command(OP_TAP_WRITE, 0, 1, 3, 0, 2, 'h155);
    `EXPECT(G_OUTCOME, switch_result == RESULT_OK && result_seen[RESULT_REFUSED_LIVE] == 1,
            "a write to the live set after the core resets was not refused")

    scan_reset_pulse();
    reset_stage_sweep();
  endtask

  // RESET PULSE IN TEST MODE
  // With test_mode high a pulse on rst_core_n must clear the core domain and the engines while
  // clk_core stands still, and release them with the pin. Band 0 holds a live and a pending set
  // beforehand, so ENGINE_STATUS shows whether the engine saw the pulse.
  task automatic scan_reset_pulse();
    command(OP_SWITCH, 0, 2);
    status_exact(0, status_data(1, 2));

    // The clock stops low, and it can be low already, so no edge is awaited.
    core_clock_run = 0;
    wait (!clk_core);
    #1;
    test_mode = 1;
    #10;
    rst_core_n = 0;
    #15;
    rst_core_n = 1;
    #10;
    `EXPECT(G_RESET, !s_axis_tready && !m_axis_tvalid, "s_axis_tready or m_axis_tvalid high after a reset pulse with clk_core stopped")
    core_clock_run = 1;
    @(posedge clk_core);
    #0.1;
    `EXPECT(G_RESET, s_axis_tready, "in test mode s_axis_tready did not rise on the first clk_core edge after the reset pulse")

    // Back to functional mode only after the ring-side stages have refilled, so CORE_IN_RESET
    // does not fall a second time.
    wait_ring(4);
    test_mode = 0;
    clear_flag();
    status_all_after_reset();

    // In test mode the clock gates stood open and the history took whatever the input registers
    // held, so a functional reset clears it before any vector is sent.
    rst_core_n = 0;
    wait_core(6);
    rst_core_n = 1;
    clear_flag();
  endtask

  // ENGINE RESET STAGE
  // A tap write is sent and the pin falls a whole number of core cycles later. The first fall
  // that no longer loses the write is found in test mode, where the engines take the pin, and
  // in functional mode, where their reset follows the synchronized one by two edges. The
  // functional step must come two or three cycles earlier.
  localparam int STAGE_PHASE = 277;  // 0.1 ns units in 120 ns, a clk_ring rising edge 0.15 ns after a clk_core one
  localparam int STAGE_STEPS = 64;
  int stage_value = 300;

  task automatic stage_trial(input bit scan, input int step, output bit landed);
    int code;
    int value;
    real start;
    stage_value = (stage_value + 211) % 4096;
    value = signed_tap(stage_value);

    // Every trial starts on the same edge pair, so the crossing takes the same number of
    // cycles each time.
    test_mode = scan;
    start = $realtime;
    for (int tries = 0; tries < 6 && longint'($floor(start * 10.0 + 0.5)) % 1200 != STAGE_PHASE; tries++) begin
      @(posedge clk_ring);
      start = $realtime;
    end
    fork
      begin
        #(2.0 + step * core_period);
        rst_core_n = 0;
      end
    join_none
    issue(make_request(OP_TAP_WRITE, 2, 5, 3, 1, 4, value), code);
    if (longint'($floor(start * 10.0 + 0.5)) % 1200 != STAGE_PHASE)
      fail(G_SCENARIO, $sformatf("reset stage trial started at %0.3f ns, off the edge pair", start));
    wait (!rst_core_n);
    wait_core(6);
    rst_core_n = 1;
    if (scan) begin
      wait_ring(4);
      test_mode = 0;
      rst_core_n = 0;
      wait_core(6);
      rst_core_n = 1;
    end

    run_requests();
    clear_flag();
    command(OP_TAP_READ, 2, 5, 3, 1, 4);
    landed = last_data == 16'(value);
    $display("NOTE reset stage trial: test_mode %0d, step %0d, write %0s", scan, step, landed ? "landed" : "lost");
  endtask

  task automatic stage_threshold(input bit scan, output int first_landed);
    int low;
    int high;
    int middle;
    bit landed;
    low = 0;
    high = STAGE_STEPS;
    stage_trial(scan, low, landed);
    `EXPECT(G_RESET, !landed, $sformatf("a tap write landed though rst_core_n fell as it was sent (test_mode %0d)", scan))
    stage_trial(scan, high, landed);
    `EXPECT(G_RESET, landed, $sformatf("a tap write was lost though rst_core_n fell %0d cycles after it was sent (test_mode %0d)",
                                       high, scan))
    while (high - low > 1) begin
      middle = (low + high) / 2;
      stage_trial(scan, middle, landed);
      if (landed) high = middle;
      else low = middle;
    end
    first_landed = high;
  endtask

  task automatic reset_stage_sweep();
    int scan_step;
    int functional_step;
    idle_percent = 0;
    stage_threshold(1, scan_step);
    stage_threshold(0, functional_step);
    idle_percent = 25;
    $display("NOTE a tap write sent before the pin fell lands from step %0d in test mode and from step %0d in functional mode",
             scan_step, functional_step);
    `EXPECT(G_RESET, scan_step - functional_step >= 2 && scan_step - functional_step <= 3,
            $sformatf("functional mode kept the engines running %0d cycles longer than test mode after the pin fell, expected 2 or 3",
                      scan_step - functional_step))
  endtask

  // RING RESET
  task automatic test_ring_reset();
    int code;
    int frame;
    int kind;
    int old_value;
    int new_value;
    longint queued;
    logic [31:0] value;
    logic [31:0] reply;
    frame_t item;
    required = 1 << G_VECTORS | 1 << G_RESET | 1 << G_RING | 1 << G_OUTCOME | 1 << G_STATUS | 1 << G_SCENARIO;
    start_up();
    for (int index = 0; index < 3; index++) requests.push_back(make_request(OP_TAP_WRITE, 1, 2, index, index, index, 100 + index));
    run_requests();
    sparse_line = 2;
    load_sparse(0, 4, 2, TAPS_RANDOM);
    command(OP_SWITCH, 0, 4);
    data_kind[0] = DATA_SPARSE;
    traffic_bands = 4'b0111;
    start_traffic(TRAFFIC_PACED);

    // reset in mid-frame
    // The tail of the cut frame looks like a frame addressed here and must be dropped.
    for (int iteration = 0; iteration < 6; iteration++) begin
      write_register(REG_SCRATCH, $urandom);
      idle_percent = 0;
      send_partial(register_header(OP_REG_WRITE, REG_SCRATCH), $urandom, 1 + iteration % 3, frame);
      while (frames[frame].header_ps == 0) @(negedge clk_ring);
      wait_ring(iteration % 2);
      #($urandom_range(39_000) / 1000.0);
      rst_ring_n = 0;
      ring_tx.delete();
      wait_ring($urandom_range(3, 1));
      #($urandom_range(39_000) / 1000.0);
      rst_ring_n = 1;
      if (iteration % 2 == 0) begin
        push_word(0, register_header(OP_REG_WRITE, REG_SCRATCH));
        push_word(0, 32'hdead_beef);
        push_word(0, 32'h0);
        push_word(0, tap_header(OP_SWITCH, 3, 7));
        push_word(0, 32'h0);
        push_word(0, 32'h0);
        wait_ring(10);
      end else begin
        // a frame whose header is taken in the first cycle after the reset ends
        while (ring_since_release != 1) @(negedge clk_ring);
        frame_now = 1;
        transact(register_header(OP_REG_READ, REG_ID), 0, reply, item);
        frame_now = 0;
        `EXPECT(G_SCENARIO, item.status == FRAME_SERVED && reply == NODE_ID,
                $sformatf("frame right after the ring reset: status %0d reply %h", item.status, reply))
      end
      idle_percent = 25;
      lose_frame(frame);
      read_register(REG_SCRATCH, value);
      read_register(REG_QUEUE, value);
      read_register(REG_CONTROL, value);
      clear_flag();
      command(OP_ENGINE_STATUS, 3);
      command(OP_TAP_WRITE, 0, 4, iteration, 1, 1, 'h2aa);
    end

    // reset at offsets within a command transfer
    for (int iteration = 0; iteration < 15; iteration++) begin
      kind = iteration % 3;
      old_value = tap_value[1][2][1][1][1];
      new_value = int'($urandom_range(4095)) - 2048;
      case (kind)
        0: issue(make_request(OP_TAP_WRITE, 1, 2, 1, 1, 1, new_value), code);
        1: issue(make_request(OP_SWITCH, 3, 1 + iteration % 7), code);
        default: issue(make_request(OP_TAP_READ, 1, 2, 0, 0, 0), code);
      endcase
      `EXPECT(G_SCENARIO, code == REPLY_QUEUED, "command before the ring reset was not queued")
      queued = entries[(next_seq + 3) % 4].queued_ps;
      wait_until_ps(queued + iteration * 2 * RING_PERIOD_PS + $urandom_range(39_000));
      rst_ring_n = 0;
      wait_ring($urandom_range(3, 1));
      #($urandom_range(39_000) / 1000.0);
      rst_ring_n = 1;
      wait_ring(4);
      read_register(REG_QUEUE, value);
      clear_flag();
      wait_ring(40);
      case (kind)
        0: begin
          command(OP_TAP_READ, 1, 2, 1, 1, 1);
          `EXPECT(G_SCENARIO, signed_tap(int'(last_data)) == signed_tap(old_value) || signed_tap(int'(last_data)) == signed_tap(new_value),
                  $sformatf("tap reads %h after the ring reset, neither the old %h nor the written %h", last_data,
                            12'(old_value), 12'(new_value)))
          new_value = int'($urandom_range(4095)) - 2048;
          command(OP_TAP_WRITE, 1, 2, 1, 1, 1, new_value);
          wait_ring(40);
          command(OP_TAP_READ, 1, 2, 1, 1, 1);
        end
        1: begin
          command(OP_ENGINE_STATUS, 3);
          adopt_state(3, last_data[7] ? int'(last_data[6:4]) : NONE, last_data[3] ? int'(last_data[2:0]) : NONE);
          command(OP_SWITCH, 3, 0);
          wait_ring(40);
          command(OP_ENGINE_STATUS, 3);
        end
        default: command(OP_TAP_READ, 1, 2, 0, 0, 0);
      endcase
    end
    stop_traffic();
    drain();
    traffic_bands = 4'hf;
    `EXPECT(G_STATUS, command_states[0] == single_state(4, NONE), "band 0 results do not show set 4 live")
    `EXPECT(G_OUTCOME, result_seen[RESULT_REFUSED_LIVE] == 6, "writes to the live set after ring resets were not refused")
  endtask

  // FEED-THROUGH
  task automatic test_ft();
    logic [31:0] value;
    required = 1 << G_FT | 1 << G_VECTORS | 1 << G_RING | 1 << G_REPLY;
    start_up();
    start_traffic(TRAFFIC_PACED);
    for (int iteration = 0; iteration < 12; iteration++) begin
      repeat ($urandom_range(120, 20)) @(negedge clk_ft);
      #($urandom_range(9000) / 1000.0);
      rst_ft_n = 0;
      repeat ($urandom_range(20, 1)) @(negedge clk_ft);
      #($urandom_range(9000) / 1000.0);
      rst_ft_n = 1;
      write_register(REG_SCRATCH, $urandom);
      read_register(REG_SCRATCH, value);
    end
    repeat (20) @(negedge clk_ft);
    stop_traffic();
    drain();
    `EXPECT(G_FT, ft_refills >= 13, $sformatf("only %0d refills after feed-through resets", ft_refills))
  endtask

  // SATURATION AND ROUNDING
  task automatic test_saturate();
    required = 1 << G_VECTORS | 1 << G_SCENARIO;
    start_up();
    load_set(0, 1, TAPS_MAX, 0);
    load_set(1, 2, TAPS_EXTREMES, 0);
    load_sparse(2, 3, 2, TAPS_TIES, 0, 0);
    for (int band = 0; band < BANDS; band++) load_set(band, 4 + band, TAPS_HALVES, 0);
    requests.push_back(make_request(OP_SWITCH, 0, 1));
    requests.push_back(make_request(OP_SWITCH, 1, 2));
    requests.push_back(make_request(OP_SWITCH, 2, 3));
    run_requests();

    // runs of equal full-scale vectors fill every lag
    @(negedge clk_core);
    for (int number = 0; number < 12; number++) begin
      logic [127:0] data;
      data = number < 4 ? {8{16'h7fff}} : number < 8 ? {8{16'h8000}} : {4{16'h8000, 16'h7fff}};
      push_beat(0, number == 0, data, 0);
    end
    drain();

    sparse_line = 2;
    data_kind = '{DATA_FULL_SCALE, DATA_FULL_SCALE, DATA_TIES, DATA_RANDOM};
    symbol_length = 8;
    start_traffic(TRAFFIC_PACED);
    wait_core(40 * 34);
    stop_traffic();
    drain();

    // directed ties amid random vectors on every band, each band on its TAPS_HALVES set from its next symbol
    for (int band = 0; band < BANDS; band++) requests.push_back(make_request(OP_SWITCH, band, 4 + band));
    run_requests();
    symbol_position = '{default: 0};
    data_kind = '{default: DATA_HALVES};
    start_traffic(TRAFFIC_PACED);
    while (!halves_sent()) @(negedge clk_core);
    wait_core(4 * 34);
    stop_traffic();
    drain();
    $display("NOTE %0d results saturated high, %0d low, %0d rounding ties", saturated_high, saturated_low, rounding_ties);
    `EXPECT(G_SCENARIO, saturated_high > 0 && saturated_low > 0 && rounding_ties > 0,
            "saturation both ways and rounding ties were not all exercised")
    for (int index = 0; index < TIE_CASES; index++) begin
      $display("NOTE rounding ties %s: %0d", tie_name[index], tie_seen[index]);
      `EXPECT(G_SCENARIO, tie_seen[index] > 0, $sformatf("no checked rounding tie %s", tie_name[index]))
    end
    for (int band = 0; band < BANDS; band++)
      for (int victim = 0; victim < LINES; victim++)
        `EXPECT(G_SCENARIO, tie_in_traffic[band][victim] > 0,
                $sformatf("no checked rounding tie in traffic on band %0d victim %0d", band, victim))
  endtask

  // HEAD-OF-LINE BLOCKING
  task automatic test_hol();
    int pairs [4][2] = '{'{0, 1}, '{2, 3}, '{3, 0}, '{1, 2}};
    int first;
    int second;
    int count;
    longint ready;
    required = 1 << G_VECTORS | 1 << G_SCENARIO;
    start_up();
    record_outputs = 1;
    for (int pair = 0; pair < 4; pair++) begin
      first = pairs[pair][0];
      second = pairs[pair][1];
      count = 4 + $urandom_range(3);
      for (int band = 0; band < BANDS; band++) output_edge[band].delete();
      @(negedge clk_core);
      for (int number = 0; number < count; number++) push_beat(first, 0, make_samples(DATA_RANDOM), 0);
      push_beat(second, 0, make_samples(DATA_RANDOM), 0);
      drain();
      // The lone beat can reach its engine only after the last beat ahead of it entered the full engine.
      `EXPECT(G_SCENARIO, output_edge[first].size() == count && output_edge[second].size() == 1 &&
                          output_edge[second][0] + 8 >= output_edge[first][count - 2],
              $sformatf("band %0d result at %0d overtook band %0d's blocked beats (result %0d at %0d)", second,
                        output_edge[second].size() ? output_edge[second][0] : 0, first, count - 2,
                        output_edge[first].size() >= count - 1 ? output_edge[first][count - 2] : 0))
    end
    `EXPECT(G_SCENARIO, tready_low_edges > 0, "s_axis_tready never fell behind a blocked beat")
    record_outputs = 0;

    // random bands and bursts with output stalls
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    @(negedge clk_core);
    ready = core_edge;
    for (int number = 0; number < 300; number++) begin
      ready += $urandom_range(3) == 0 ? 0 : $urandom_range(14);
      push_beat($urandom_range(3), $urandom_range(7) == 0, make_samples(DATA_RANDOM), ready);
    end
    wait_core(int'(ready - core_edge));
    ready_mode = READY_ALWAYS;
    drain();
  endtask

  // GOLDEN CASES
  logic [127:0] golden_commands [0:1023];
  logic [135:0] golden_inputs [0:1023];
  logic [135:0] golden_outputs [0:1023];

  task automatic test_golden();
    int command_row;
    int input_row;
    int segments;
    logic [31:0] head;
    request_t request;
    required = 1 << G_GOLDEN | 1 << G_VECTORS | 1 << G_OUTCOME | 1 << G_STATUS;
    for (int index = 0; index < 1024; index++) begin
      golden_commands[index] = '1;
      golden_inputs[index] = '1;
      golden_outputs[index] = '1;
    end
    $readmemh("tests/cases/golden_cmd.hex", golden_commands);
    $readmemh("tests/cases/golden_in.hex", golden_inputs);
    $readmemh("tests/cases/golden_out.hex", golden_outputs);
    start_up();
    golden_on = 1;
    command_row = 0;
    input_row = 0;
    segments = 0;
    while (segments < 16) begin
      // commands of the segment, then its vectors
      while (command_row < 1023 && golden_commands[command_row][1:0] == 0) begin
        head = golden_commands[command_row][127:96];
        request = make_request(int'(head[23:20]), int'(head[19:18]), int'(head[17:15]), int'(head[14:12]),
                               int'(head[11:10]), int'(head[9:7]), int'(golden_commands[command_row][75:64]));
        request.golden = 1;
        request.outcome = golden_commands[command_row][63:32];
        requests.push_back(request);
        command_row++;
      end
      run_requests();
      @(negedge clk_core);
      while (input_row < 1023 && golden_inputs[input_row][133:132] == 0) begin
        `EXPECT(G_GOLDEN, golden_outputs[input_row][135:128] == golden_inputs[input_row][135:128],
                $sformatf("golden rows %0d differ in band or flag", input_row))
        push_beat(golden_inputs[input_row][129:128], golden_inputs[input_row][130], golden_inputs[input_row][127:0], 0);
        golden_expected[golden_inputs[input_row][129:128]].push_back(golden_outputs[input_row][127:0]);
        input_row++;
      end
      drain();
      segments++;
      if (golden_commands[command_row][1] || golden_inputs[input_row][133]) break;
      command_row++;
      input_row++;
    end
    `EXPECT(G_GOLDEN, golden_commands[command_row] == 128'h2 && golden_inputs[input_row][133] && segments == 3,
            $sformatf("golden files end after %0d segments, rows %0d and %0d", segments, command_row, input_row))
    for (int band = 0; band < BANDS; band++)
      `EXPECT(G_GOLDEN, golden_expected[band].size() == 0, $sformatf("band %0d: %0d golden results missing", band,
                                                                       golden_expected[band].size()))
  endtask

  // RING FRAMING AND REGISTERS
  task automatic test_frames();
    int frame;
    int op;
    int hop;
    logic [31:0] value;
    logic [31:0] reply;
    logic [31:0] head;
    frame_t item;
    int addresses [8] = '{'h09, 'h0f, 'h10, 'h40, 'h7f, 'h80, 'hff, 'h0a};
    required = 1 << G_RING | 1 << G_REPLY | 1 << G_IDLE | 1 << G_OUTCOME | 1 << G_SCENARIO;
    start_up();

    // register map
    for (int address = 0; address <= REG_SCRATCH; address++) read_register(address, value);
    for (int index = 0; index < 6; index++) begin
      write_register(REG_SCRATCH, $urandom);
      read_register(REG_SCRATCH, value);
    end
    foreach (addresses[index]) begin
      read_register(addresses[index], value);
      write_register(addresses[index], $urandom);
      read_register(addresses[index], value);
    end
    write_register(REG_ID, $urandom);
    write_register(REG_QUEUE, $urandom);
    write_register(REG_OUTCOME0 + 1, $urandom);
    write_register(REG_CONTROL, 32'hffff_fffe);
    for (int address = 0; address <= REG_SCRATCH; address++) read_register(address, value);

    // frames for other nodes and frames already served
    for (int index = 0; index < 40; index++) begin
      op = $urandom_range(15);
      hop = index < 30 ? $urandom_range(127, 1) : $urandom_range(1) * $urandom_range(127);
      head = op <= OP_REG_WRITE ? register_header(op, REG_SCRATCH, hop, index >= 30)
                                : tap_header(op, $urandom_range(3), $urandom_range(7), $urandom_range(7), $urandom_range(3),
                                             $urandom_range(7), hop, index >= 30);
      transact(head, $urandom, reply, item);
      `EXPECT(G_SCENARIO, item.status == FRAME_FORWARDED, $sformatf("frame %h for another node was %0s", head,
                                                                   item.status == FRAME_SERVED ? "served" : "lost"))
    end
    read_register(REG_SCRATCH, value);
    read_register(REG_QUEUE, value);

    // abandoned frames are not executed
    idle_percent = 0;
    send_partial(register_header(OP_REG_WRITE, REG_SCRATCH), 32'h1234_5678, 2, frame);
    read_register(REG_SCRATCH, value);
    `EXPECT(G_SCENARIO, frames[frame].status == FRAME_LOST, "a frame cut by a new sof was not dropped")
    send_partial(tap_header(OP_TAP_WRITE, 2, 4, 1, 1, 1), 32'h0000_0555, 2, frame);
    read_register(REG_QUEUE, value);
    send_partial(register_header(OP_REG_WRITE, REG_SCRATCH), 32'h1234_5678, 1, frame);
    send_partial(tap_header(OP_SWITCH, 1, 6), 0, 1, frame);
    read_register(REG_SCRATCH, value);
    read_register(REG_QUEUE, value);
    idle_percent = 25;

    // unknown operations
    for (int index = 0; index < 10; index++) begin
      op = index == 0 ? 0 : 6 + index;
      transact(tap_header(op, index % 4, 1), $urandom, reply, item);
      `EXPECT(G_REPLY, item.status == FRAME_SERVED && reply[31:28] == REPLY_BAD_OP && reply[27:8] == 0,
              $sformatf("OP %0d: reply %h, expected BAD_OP", op, reply))
    end
    read_register(REG_QUEUE, value);

    // commands advance the sequence number
    for (int index = 0; index < 9; index++) command(OP_ENGINE_STATUS, index % 4);
    idle_percent = 60;
    for (int index = 0; index < 12; index++) begin
      transact(register_header(OP_REG_READ, REG_ID, $urandom_range(5, 1)), $urandom, reply, item);
      read_register(REG_QUEUE, value);
    end
    idle_percent = 25;
    `EXPECT(G_SCENARIO, stray_words == 0, "the bench sent a word outside a frame")
  endtask

  // SWITCH ORDER
  // Each band alternates between two fully loaded sets, band 0 between sets 0 and 7.
  int order_sets [BANDS][2] = '{'{0, 7}, '{1, 6}, '{2, 5}, '{3, 4}};
  int order_live [BANDS] = '{default: 0};
  int order_cases = 0;
  int order_waited = 0;
  int stall_capacity = 0;

  task automatic await_accepted(int band, int count, int limit);
    int waited;
    waited = 0;
    while (accepted_count[band] < count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    `EXPECT(G_SCENARIO, accepted_count[band] >= count, $sformatf("band %0d: only %0d of %0d vectors accepted", band,
                                                                accepted_count[band], count))
  endtask

  // Under a stall a beat is taken only when a result moves on, at most about 80 cycles apart.
  task automatic await_settled(int band);
    int count;
    do begin
      count = accepted_count[band];
      wait_core(150);
    end while (accepted_count[band] != count);
  endtask

  // A symbol start accepted after DONE takes the new set. The pending field then still names it.
  task automatic order_check_live(int band);
    int tap_set;
    tap_set = order_sets[band][order_live[band]];
    @(negedge clk_core);
    push_beat(band, 1, make_samples(DATA_RANDOM), 0);
    push_beat(band, 0, make_samples(DATA_RANDOM), 0);
    drain();
    `EXPECT(G_STATUS, command_states[band] == single_state(tap_set, NONE),
            $sformatf("band %0d: a symbol start accepted after DONE did not leave set %0d live", band, tap_set))
    status_exact(band, status_data(tap_set, NONE) | 16'(tap_set));
  endtask

  task automatic order_switch(input int band, output longint header_ps, output longint done_edge);
    int code;
    int tap_set;
    tap_set = order_sets[band][1 - order_live[band]];
    issue(make_request(OP_SWITCH, band, tap_set), code);
    header_ps = header_seen_ps;
    `EXPECT(G_SCENARIO, code == REPLY_QUEUED, $sformatf("switch of band %0d to set %0d answered %0d", band, tap_set, code))
    order_live[band] = 1 - order_live[band];
    switch_result = NONE;
    run_requests();
    done_edge = switch_done_edge;
    `EXPECT(G_SCENARIO, switch_result == RESULT_OK, $sformatf("switch of band %0d to set %0d ended %0d", band, tap_set,
                                                             switch_result))
  endtask

  // The symbol-start vector was accepted before the switch header reached the node, so it
  // must keep the old set wherever it waited.
  task automatic order_verdict(int band, string name, longint header_ps, longint done_edge);
    longint lead_ps;
    lead_ps = header_ps - watched_ps[band];
    order_cases++;
    `EXPECT(G_SCENARIO, lead_ps > 0, $sformatf("%s, band %0d: symbol start accepted %0.1f ns after the switch header", name,
                                              band, -lead_ps / 1000.0))
    `EXPECT(G_SCENARIO, watched_ok[band],
            $sformatf("%s, band %0d: the symbol-start vector accepted %0.1f ns before the switch header did not keep set %0d",
                      name, band, lead_ps / 1000.0, order_sets[band][1 - order_live[band]]))
    // Latency without contention is at most 49 cycles, so a result more than 50 cycles after
    // DONE was read comes from a vector that was still waiting then.
    if (watched_edge[band] > done_edge + 50) order_waited++;
    $display("NOTE %s, band %0d: symbol start %0.1f ns ahead of the header, its result %0d cycles after DONE was read, %0s",
             name, band, lead_ps / 1000.0, watched_edge[band] - done_edge,
             watched_ok[band] ? "old set kept" : "OLD SET LOST");
    watched_vector[band] = -1;
  endtask

  // Beats offered back to back: OTHER beats of the next band, OWN beats of this band, the
  // symbol start and TRAILING beats of this band. The switch is sent DELAY cycles after the
  // symbol start was accepted.
  task automatic order_burst(int band, int other_beats, int own_beats, int trailing_beats, int delay);
    int other;
    int symbol;
    longint header_ps;
    longint done_edge;
    other = (band + 1) % BANDS;
    symbol = accepted_count[band] + own_beats;
    watched_vector[band] = symbol;
    watched_ok[band] = 0;
    watched_edge[band] = 0;
    @(negedge clk_core);
    for (int index = 0; index < other_beats; index++) push_beat(other, 0, make_samples(DATA_RANDOM), 0);
    for (int index = 0; index < own_beats; index++) push_beat(band, 0, make_samples(DATA_RANDOM), 0);
    push_beat(band, 1, make_samples(DATA_RANDOM), 0);
    for (int index = 0; index < trailing_beats; index++) push_beat(band, 0, make_samples(DATA_RANDOM), 0);
    await_accepted(band, symbol + 1, 400);
    wait_core(delay);
    order_switch(band, header_ps, done_edge);
    drain();
    order_verdict(band, $sformatf("burst of %0d+%0d+1+%0d beats, switch %0d cycles later", other_beats, own_beats,
                                  trailing_beats, delay), header_ps, done_edge);
    order_check_live(band);
  endtask

  // The stall holds STALL_CAPACITY beats of one band, and the last four of them wait in the
  // holding register, the distribution register and the skid buffer.
  task automatic order_calibrate(int band);
    int base;
    base = accepted_count[band];
    ready_mode = READY_LOW;
    wait_core(3);
    for (int index = 0; index < 16; index++) push_beat(band, 0, make_samples(DATA_RANDOM), 0);
    await_settled(band);
    stall_capacity = accepted_count[band] - base;
    ready_mode = READY_ALWAYS;
    drain();
    $display("NOTE a stall of m_axis_tready holds %0d beats of one band", stall_capacity);
    `EXPECT(G_SCENARIO, stall_capacity >= 6 && stall_capacity < 16,
            $sformatf("a stall held %0d beats of one band", stall_capacity))
  endtask

  // One beat more than the stall holds, the symbol start WAITING places from the end of the
  // held ones and again on the beat left outside. The switch completes before the release.
  task automatic order_stall(int band, int waiting);
    int base;
    int position;
    int held;
    longint header_ps;
    longint done_edge;
    longint outputs;
    base = accepted_count[band];
    position = stall_capacity - waiting;
    watched_vector[band] = base + position;
    watched_ok[band] = 0;
    watched_edge[band] = 0;
    ready_mode = READY_LOW;
    wait_core(3);
    for (int index = 0; index <= stall_capacity; index++)
      push_beat(band, index == position || index == stall_capacity, make_samples(DATA_RANDOM), 0);
    await_settled(band);
    held = accepted_count[band] - base;
    `EXPECT(G_SCENARIO, held == stall_capacity, $sformatf("band %0d: the stall held %0d beats, %0d before", band, held,
                                                         stall_capacity))
    outputs = output_total;
    order_switch(band, header_ps, done_edge);
    `EXPECT(G_SCENARIO, output_total == outputs && accepted_count[band] - base == held,
            $sformatf("band %0d: vectors moved during the stall", band))
    ready_mode = READY_ALWAYS;
    drain();
    order_verdict(band, $sformatf("stall holding %0d beats, symbol start %0d from the end", held, waiting), header_ps,
                  done_edge);
    order_check_live(band);
  endtask

  // A second switch, to the pending set or to another loaded set, is sent after the first one read
  // DONE, and OWN beats and a symbol start follow it at once. The symbol start waits while the
  // second switch executes, and it must take the second switch's set.
  int order_spare [BANDS] = '{4, 5, 6, 7};
  int order_repeated = 0;

  task automatic order_again(int band, int first_set, int second_set, int own_beats, int delay);
    int code;
    int symbol;
    longint done_edge;
    string name;
    name = $sformatf("%s switch to set %0d after set %0d, %0d+1 beats %0d cycles after its reply",
                     first_set == second_set ? "repeated" : "replacing", second_set, first_set, own_beats, delay);
    issue(make_request(OP_SWITCH, band, first_set), code);
    `EXPECT(G_SCENARIO, code == REPLY_QUEUED, $sformatf("switch of band %0d to set %0d answered %0d", band, first_set, code))
    switch_result = NONE;
    run_requests();
    `EXPECT(G_SCENARIO, switch_result == RESULT_OK, $sformatf("switch of band %0d to set %0d ended %0d", band, first_set,
                                                             switch_result))

    issue(make_request(OP_SWITCH, band, second_set), code);
    `EXPECT(G_SCENARIO, code == REPLY_QUEUED, $sformatf("switch of band %0d to set %0d answered %0d", band, second_set,
                                                       code))
    wait_core(delay);
    symbol = accepted_count[band] + own_beats;
    watched_vector[band] = symbol;
    watched_ok[band] = 0;
    watched_edge[band] = 0;
    @(negedge clk_core);
    for (int index = 0; index < own_beats; index++) push_beat(band, 0, make_samples(DATA_RANDOM), 0);
    push_beat(band, 1, make_samples(DATA_RANDOM), 0);
    switch_result = NONE;
    run_requests();
    done_edge = switch_done_edge;
    `EXPECT(G_SCENARIO, switch_result == RESULT_OK, $sformatf("switch of band %0d to set %0d ended %0d", band, second_set,
                                                             switch_result))
    drain();
    order_repeated++;
    `EXPECT(G_SCENARIO, watched_ok[band] && watched_set[band] == second_set,
            $sformatf("%s, band %0d: the symbol start accepted after the first switch read DONE did not take set %0d",
                      name, band, second_set))
    `EXPECT(G_STATUS, command_states[band] == single_state(second_set, NONE),
            $sformatf("%s, band %0d: set %0d is not live after the symbol start", name, band, second_set))
    status_exact(band, status_data(second_set, NONE) | 16'(second_set));
    $display("NOTE %s, band %0d: result %0d cycles after the second DONE, %0s", name, band,
             watched_edge[band] - done_edge, watched_set[band] == MIXED ? "no single set fits" :
             $sformatf("set %0d used", watched_set[band]));
    watched_vector[band] = -1;
  endtask

  task automatic test_switch_order();
    required |= 1 << G_VECTORS | 1 << G_STATUS | 1 << G_OUTCOME | 1 << G_SCENARIO;
    start_or_restart();
    idle_percent = 0;
    for (int band = 0; band < BANDS; band++) begin
      load_set(band, order_sets[band][0], TAPS_RANDOM, 0);
      load_set(band, order_sets[band][1], TAPS_RANDOM, 0);
    end
    run_requests();
    for (int band = 0; band < BANDS; band++) requests.push_back(make_request(OP_SWITCH, band, order_sets[band][0]));
    run_requests();
    for (int band = 0; band < BANDS; band++) order_check_live(band);

    // bursts with the symbol start in the skid buffer, the distribution register or the holding register
    for (int band = 0; band < BANDS; band++) begin
      order_burst(band, 0, 3, 0, 0);
      order_burst(band, 0, 3, 0, 18 + $urandom_range(6));
      order_burst(band, 0, 3, 1, 8 + $urandom_range(6));
      order_burst(band, 0, 4, 0, $urandom_range(4));
      order_burst(band, 0, 4, 0, 24 + $urandom_range(6));
      order_burst(band, 0, 4, 0, 44 + $urandom_range(6));
      // behind another band's beats
      order_burst(band, 4, 0, 1, 6 + $urandom_range(4));
      order_burst(band, 4, 0, 0, $urandom_range(4));
      order_burst(band, 4, 0, 0, 12 + $urandom_range(6));
    end

    $display("NOTE %0d burst cases, %0d with the symbol start still waiting when DONE was read", order_cases,
             order_waited);
    `EXPECT(G_SCENARIO, order_waited > 0, "no symbol-start vector of a burst was seen waiting when its switch read DONE")

    // output stalls, the symbol start in the holding register, distribution register or skid buffer
    order_calibrate(0);
    for (int band = 0; band < BANDS; band++)
      for (int waiting = 4; waiting > 0; waiting--) order_stall(band, waiting);

    // repeated and replacing switches, each band ending on its first set
    for (int band = 0; band < BANDS; band++) load_set(band, order_spare[band], TAPS_RANDOM, 0);
    run_requests();
    for (int band = 0; band < BANDS; band++) begin
      int live;
      int other;
      live = order_sets[band][order_live[band]];
      other = order_sets[band][1 - order_live[band]];
      order_again(band, other, other, 3, 0);
      order_again(band, live, order_spare[band], 3, $urandom_range(3));
      order_again(band, other, live, 2, 1 + $urandom_range(3));
      order_again(band, order_spare[band], order_spare[band], 1, $urandom_range(2));
      order_again(band, other, live, 3, 4 + $urandom_range(8));
      order_live[band] = 0;
      if (live != order_sets[band][0]) order_live[band] = 1;
    end
    $display("NOTE %0d repeated and replacing switch cases", order_repeated);
  endtask

  // CORE PULSE
  // Short core-reset pulses are placed relative to the reply edge of a SWITCH to a band with no
  // set live or pending. Whatever the outcome, the band must show neither afterwards.

  // Pulse edges are kept 13 ps off the clock grid, where their order against a clock edge in the
  // same time step would decide the result.
  localparam longint PULSE_SKEW_PS = 13;
  real pulse_offset = 0;
  real pulse_width = 0;
  int pulse_headers = 0;
  bit pulse_done = 0;
  int pulse_trials = 0;
  int pulse_queued = 0;
  int pulse_done_before = 0;

  task automatic pulse_trial(real offset, real width, bit after_done);
    int band;
    int tap_set;
    int code;
    band = pulse_trials % BANDS;
    tap_set = 1 + pulse_trials % 7;
    pulse_trials++;
    // The reply edge moves through the three phases of clk_ring against clk_core.
    wait_ring(pulse_trials % 3);
    `EXPECT(G_SCENARIO, command_states[band] == single_state(NONE, NONE),
            $sformatf("band %0d not idle before a pulse trial", band))
    pulse_offset = offset;
    pulse_width = width;
    pulse_headers = headers_seen;
    pulse_done = 0;
    if (!after_done)
      fork
        begin
          wait (headers_seen != pulse_headers);
          wait_until_ps(header_seen_ps + 2 * RING_PERIOD_PS + longint'(pulse_offset * 1000.0) + PULSE_SKEW_PS);
          rst_core_n = 0;
          #(pulse_width);
          rst_core_n = 1;
          pulse_done = 1;
        end
      join_none
    issue(make_request(OP_SWITCH, band, tap_set), code);
    `EXPECT(G_SCENARIO, reply_seen_ps == header_seen_ps + 2 * RING_PERIOD_PS,
            $sformatf("reply word left %0.1f ns after the header", (reply_seen_ps - header_seen_ps) / 1000.0))
    if (code == REPLY_QUEUED) pulse_queued++;
    if (after_done) begin
      switch_result = NONE;
      run_requests();
      if (switch_result == RESULT_OK) pulse_done_before++;
      wait_ring(1 + pulse_trials % 3);
      #(offset + PULSE_SKEW_PS / 1000.0);
      rst_core_n = 0;
      #(width);
      rst_core_n = 1;
      pulse_done = 1;
    end
    wait (pulse_done);

    clear_flag();
    switch_result = NONE;
    run_requests();
    status_exact(band, 16'h0000);
    `EXPECT(G_SCENARIO, last_data == 0,
            $sformatf("pulse %0.1f ns after the reply edge, %0.1f ns long: band %0d reads ENGINE_STATUS DATA %h afterwards",
                      offset, width, band, last_data))
    $display("NOTE pulse %0.1f ns %s, %0.1f ns long: reply %0d, switch %0s", offset,
             after_done ? "after DONE" : "after the reply edge", width, code,
             switch_result == RESULT_OK ? "done" : switch_result == RESULT_CORE_RESET ? "ended CORE_RESET" : "not queued");
  endtask

  task automatic test_core_pulse();
    real widths [8] = '{1.0, 2.0, 3.3, 4.6, 6.0, 1.6, 2.7, 5.2};
    real edges [5] = '{0.0, 40.0, 80.0, 120.0, 160.0};
    required |= 1 << G_RESET | 1 << G_OUTCOME | 1 << G_STATUS | 1 << G_REPLY | 1 << G_SCENARIO;
    start_or_restart();
    idle_percent = 0;

    // just before and after each of the first ring edges
    foreach (edges[index]) begin
      pulse_trial(edges[index] - 0.3, 2.0, 0);
      pulse_trial(edges[index] + 0.3, 2.0, 0);
    end

    // fine steps from the header to the fourth edge after the reply, in two passes of other phase
    for (int pass = 0; pass < 2; pass++)
      for (real offset = -79.7 + 1.45 * pass; offset < 162.0; offset += 2.9)
        pulse_trial(offset, widths[pulse_trials % 8], 0);

    // coarser through execution, the acknowledge and the outcome
    for (real offset = 162.0; offset < 330.0; offset += 7.9) pulse_trial(offset, widths[pulse_trials % 8], 0);
    for (real offset = 330.0; offset < 700.0; offset += 23.7) pulse_trial(offset, widths[pulse_trials % 8], 0);

    // after DONE
    for (int index = 0; index < 4; index++) pulse_trial(3.1 + 9.7 * index, widths[index], 1);

    $display("NOTE %0d pulse trials, %0d switches queued, %0d of the later ones done before their pulse", pulse_trials,
             pulse_queued, pulse_done_before);
    `EXPECT(G_SCENARIO, pulse_queued > 0 && pulse_done_before == 4,
            "the pulse trials did not cover queued and completed switches")
  endtask

  // FOLLOW-ON TEST
  // A run can take a second test after the first (+then=NAME), so that related tests share one
  // run. The core is reset before it, which leaves no set live or pending and keeps the SRAMs.
  string then_name = "";
  bit follow_on = 0;

  task automatic start_or_restart();
    if (!follow_on) begin
      start_up();
      return;
    end
    ready_mode = READY_ALWAYS;
    drain();
    @(negedge clk_core);
    rst_core_n = 0;
    wait_core(4);
    rst_core_n = 1;
    clear_flag();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "backtoback": test_backtoback();
      "stalls": test_stalls();
      "taps": test_taps();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ft": test_ft();
      "saturate": test_saturate();
      "hol": test_hol();
      "golden": test_golden();
      "frames": test_frames();
      "switch_order": test_switch_order();
      "core_pulse": test_core_pulse();
      default: fail(G_SCENARIO, $sformatf("unknown test %s", name));
    endcase
  endtask

  // simulated time each test may take, in us
  function automatic int test_budget(string name);
    if (name == "") return 0;
    if (name == "switch_order") return 3_000;
    if (name == "workload" || name == "saturate") return 2_500;
    return 1_500;
  endfunction

  // RUN
  initial begin
    longint watchdog_ns;
    clear_core_side();
    for (int index = 0; index < 4; index++) entries[index] = 0;
    for (int band = 0; band < BANDS; band++)
      for (int tap_set = 0; tap_set < SETS; tap_set++) begin
        set_changed_ps[band][tap_set] = 0;
        for (int victim = 0; victim < LINES; victim++)
          for (int lag = 0; lag < LAGS; lag++)
            for (int index = 0; index < DISTURBERS; index++) begin
              tap_value[band][tap_set][victim][lag][index] = 0;
              tap_known[band][tap_set][victim][lag][index] = 0;
            end
      end
    for (int band = 0; band < BANDS; band++) begin
      accepted_count[band] = 0;
      interval_count[band] = 0;
      interval_first[band] = 0;
      interval_last[band] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("NOTE run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    run_test(test_name);
    if (then_name != "") begin
      $display("NOTE then %s", then_name);
      follow_on = 1;
      run_test(then_name);
    end
    finish_run();
  end

  initial begin
    #60;
    checks_on = 1;
  end

  // The longest run, switch_order, takes about 2.3 ms of simulated time.
  initial begin
    #1;
    #((test_budget(test_name) + test_budget(then_name)) * 1000.0);
    fail(G_SCENARIO, "watchdog: the run did not end in time");
    finish_run();
  end

endmodule
