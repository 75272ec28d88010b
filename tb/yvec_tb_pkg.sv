package yvec_tb_pkg;

  localparam int BANDS = 4;
  localparam int LINES = 8;
  localparam int LAGS = 4;
  localparam int DISTURBERS = 7;
  localparam int SETS = 8;
  localparam int NONE = -1;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // RING OPERATIONS AND CODES
  localparam int OP_REG_READ = 1;
  localparam int OP_REG_WRITE = 2;
  localparam int OP_TAP_WRITE = 3;
  localparam int OP_TAP_READ = 4;
  localparam int OP_SWITCH = 5;
  localparam int OP_ENGINE_STATUS = 6;

  localparam int REPLY_DONE = 1;
  localparam int REPLY_QUEUED = 2;
  localparam int REPLY_BUSY = 3;
  localparam int REPLY_CORE_RESET = 4;
  localparam int REPLY_BAD_OP = 5;

  localparam int RESULT_OK = 0;
  localparam int RESULT_REFUSED_LIVE = 1;
  localparam int RESULT_REFUSED_PENDING = 2;
  localparam int RESULT_BAD_ADDRESS = 3;
  localparam int RESULT_CORE_RESET = 4;

  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_QUEUE = 'h02;
  localparam int REG_RETIRE = 'h03;
  localparam int REG_OUTCOME0 = 'h04;
  localparam int REG_SCRATCH = 'h08;
  localparam logic [31:0] NODE_ID = 32'h5956_4543;

  localparam longint OUTCOME_LIMIT_PS = 3_200_000;  // 80 clk_ring cycles
  localparam longint RING_PERIOD_PS = 40_000;
  // A reply that leaves within this time after rst_core_n falls can still miss the reset.
  localparam longint CORE_FALL_WINDOW_PS = 2 * RING_PERIOD_PS;

  // SCOREBOARD TYPES
  typedef struct packed {
    logic [127:0] data;
    logic [1:0] band;
    logic first;
    longint ready_at;
  } beat_t;

  typedef struct packed {
    logic [511:0] history;  // lag k in bits 128*k+127:128*k
    logic first;
    longint accepted_ps;
    longint accepted_edge;
    int number;
  } entry_t;

  typedef struct packed {
    int live;
    int pending;
    int applied;  // switch events consumed
  } hypothesis_t;

  typedef struct packed {
    int tap_set;
    longint header_ps;
    longint done_ps;
    bit optional;  // outcome lost to a ring reset, so it may never have run
    int id;
  } switch_event_t;

  // RING TYPES
  typedef struct packed {
    logic sof;
    logic [31:0] data;
    int frame;
  } ring_word_t;

  localparam int FRAME_SENT = 0;
  localparam int FRAME_SERVED = 1;
  localparam int FRAME_FORWARDED = 2;
  localparam int FRAME_LOST = 3;

  typedef struct packed {
    int status;
    logic [31:0] header_out;
    logic [31:0] reply;
    longint header_ps;
    longint reply_ps;
    bit core_low;  // rst_core_n low when the reply word was read
    longint core_change_ps;
    longint core_fall_ps;
    int flag;  // CORE_RESET_FLAG as the bench knew it then
    int flag_before;  // the same just before the last fall of rst_core_n
  } frame_t;

  typedef struct packed {
    logic valid;
    logic sof;
    logic [31:0] data;
    logic reply;  // reply word of a frame served here
    logic last;  // last word of a forwarded frame
    int frame;
  } ring_expect_t;

  typedef struct packed {
    int op;
    int band;
    int tap_set;
    int victim;
    int lag;
    int line;
    int value;
    bit golden;
    bit exact;  // DATA is known to the bit
    logic [15:0] exact_data;
    logic [31:0] outcome;
  } request_t;

  typedef struct packed {
    bit in_use;
    bit done_seen;
    int seq;
    int op;
    int band;
    int tap_set;
    int victim;
    int lag;
    int line;
    int value;
    longint queued_ps;
    bit [7:0] results;
    bit data_any;
    bit data_two;
    logic [15:0] data;
    logic [15:0] data_other;
    bit [80:0] states;
    int old_value;
    bit old_known;
    int event_id;
    bit golden;
    bit exact;
    logic [15:0] exact_data;
    logic [31:0] golden_outcome;
  } command_t;

  // FIELD HELPERS
  function automatic logic [31:0] register_header(int op, int address, int hop = 0, bit served = 0);
    return {served, 7'(hop), 4'(op), 12'd0, 8'(address)};
  endfunction

  function automatic logic [31:0] tap_header(int op, int band, int tap_set, int victim = 0, int lag = 0, int line = 0,
                                             int hop = 0, bit served = 0);
    return {served, 7'(hop), 4'(op), 2'(band), 3'(tap_set), 3'(victim), 2'(lag), 3'(line), 7'd0};
  endfunction

  function automatic int disturber_line(int victim, int index);
    return index < victim ? index : index + 1;
  endfunction

  function automatic int disturber_index(int victim, int line);
    return line < victim ? line : line - 1;
  endfunction

  function automatic int sample(logic [127:0] vector, int lane);
    return int'($signed(vector[16*lane+:16]));
  endfunction

  // Round to nearest, a tie (fraction exactly one half) to the even neighbour.
  function automatic longint round_even(longint acc);
    longint rounded;
    rounded = (acc + 1024) >>> 11;
    if ((acc & 2047) == 1024) rounded &= ~longint'(1);
    return rounded;
  endfunction

  function automatic logic [15:0] finish(longint acc);
    longint rounded;
    rounded = round_even(acc);
    if (rounded > 32767) return 16'h7fff;
    if (rounded < -32768) return 16'h8000;
    return 16'(rounded);
  endfunction

  // LIVE AND PENDING STATES
  function automatic int state_code(int live, int pending);
    return (live + 1) * 9 + pending + 1;
  endfunction

  function automatic int code_live(int code);
    return code / 9 - 1;
  endfunction

  function automatic int code_pending(int code);
    return code % 9 - 1;
  endfunction

  function automatic logic [15:0] status_data(int live, int pending);
    logic [15:0] data;
    data = 0;
    if (live != NONE) data |= 16'h80 | 16'(live << 4);
    if (pending != NONE) data |= 16'h08 | 16'(pending);
    return data;
  endfunction

  function automatic bit [80:0] single_state(int live, int pending);
    bit [80:0] mask;
    mask = 0;
    mask[state_code(live, pending)] = 1;
    return mask;
  endfunction

  function automatic bit [80:0] after_switch(bit [80:0] states, int tap_set);
    bit [80:0] mask;
    mask = 0;
    for (int code = 0; code < 81; code++)
      if (states[code]) mask[state_code(code_live(code), tap_set == code_live(code) ? NONE : tap_set)] = 1;
    return mask;
  endfunction

  function automatic bit [80:0] promoted(bit [80:0] states);
    bit [80:0] mask;
    mask = states;
    for (int code = 0; code < 81; code++)
      if (states[code] && code_pending(code) != NONE) mask[state_code(code_pending(code), NONE)] = 1;
    return mask;
  endfunction

endpackage
