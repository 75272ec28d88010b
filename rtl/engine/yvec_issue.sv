// Vector start, issue slot counter and line-and-lag select.
module yvec_issue #(
  parameter int LANES = 7
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      holding_valid,
  input  logic                      holding_first,
  input  logic                      has_room,
  input  logic                      command_waiting,
  input  logic                      vector_live,
  input  logic [2:0]                vector_set,
  input  logic [3:0][7:0][15:0]     history,
  output logic                      vector_start,
  output logic                      issue_active,
  output logic [7:0]                read_address,
  output logic                      slot_valid,
  output logic [2:0]                slot_victim,
  output logic                      slot_first_word,
  output logic                      slot_last_word,
  output logic [LANES-1:0]          slot_tap_enable,
  output logic                      slot_vector_first,
  output logic [15:0]               slot_own,
  output logic [LANES-1:0][15:0]    slot_samples
);

  localparam int WORDS = (28 + LANES - 1) / LANES;
  localparam int WORD_BITS = (WORDS > 4) ? 3 : 2;
  localparam int SET_BITS = 5 - WORD_BITS;

  logic [2:0]           victim;
  logic [WORD_BITS-1:0] word;
  logic [SET_BITS-1:0]  set;
  logic                 live;
  logic                 vector_first;
  logic                 last_word;
  logic                 last_slot;
  logic [LANES-1:0][15:0] selected;
  logic [LANES-1:0]       tap_enable;

  // VECTOR START
  // A waiting tap command holds back the next vector for one cycle, so it is served
  // between two issue windows and never inside one.
  assign last_word = (word == WORD_BITS'(WORDS - 1));
  assign last_slot = issue_active & last_word & (victim == 3'd7);
  assign vector_start = holding_valid & has_room & (~issue_active | (last_slot & ~command_waiting));

  // SLOT COUNTER
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_active <= 1'b0;
      victim <= '0;
      word <= '0;
      set <= '0;
      live <= 1'b0;
      vector_first <= 1'b0;
    end else begin
      issue_active <= vector_start | (issue_active & ~last_slot);
      if (issue_active) begin
        if (last_word) begin
          word <= '0;
          victim <= victim + 3'd1;
        end else begin
          word <= word + WORD_BITS'(1);
        end
      end
      if (vector_start) begin
        set <= vector_set[SET_BITS-1:0];
        live <= vector_live;
        vector_first <= holding_first;
      end
    end
  end

  assign read_address = {set, victim, word};

  // LINE AND LAG SELECT
  // Word w, lane l holds tap p = w*LANES + l of the victim, that is disturber p mod 7 at
  // lag p / 7. Positions from 28 on are padding. Their taps are never written, so the lane
  // enable masks them at the multiplier instead of relying on a zero sample.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [(1 << WORD_BITS)-1:0][15:0] candidate;
    logic [(1 << WORD_BITS)-1:0]       padding;

    for (genvar w = 0; w < (1 << WORD_BITS); w++) begin : g_word
      localparam int POSITION = w * LANES + lane;
      localparam int DISTURBER = POSITION % 7;
      localparam int LAG = POSITION / 7;

      if (POSITION < 28) begin : g_tap
        assign candidate[w] = (victim > 3'(DISTURBER)) ? history[LAG][DISTURBER]
                                                       : history[LAG][DISTURBER + 1];
        assign padding[w] = 1'b0;
      end else begin : g_padding
        assign candidate[w] = '0;
        assign padding[w] = 1'b1;
      end
    end

    assign selected[lane] = candidate[word];
    assign tap_enable[lane] = live & ~padding[word];
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_valid <= 1'b0;
      slot_victim <= '0;
      slot_first_word <= 1'b0;
      slot_last_word <= 1'b0;
      slot_tap_enable <= '0;
      slot_vector_first <= 1'b0;
      slot_own <= '0;
      slot_samples <= '0;
    end else begin
      slot_valid <= issue_active;
      slot_victim <= victim;
      slot_first_word <= (word == '0);
      slot_last_word <= last_word;
      slot_tap_enable <= tap_enable;
      slot_vector_first <= vector_first;
      slot_own <= history[0][victim];
      slot_samples <= selected;
    end
  end

endmodule
