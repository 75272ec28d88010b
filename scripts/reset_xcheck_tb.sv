// Four-state check that no control output of yvec_top is unknown once a reset has acted.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int PHASES = 5;
  localparam int CONTROLS = 4;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_ft = 1'b0;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         rst_ft_n;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [28:0]  scan_in = '0;
  wire  [28:0]  scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [1:0]   s_axis_tid = '0;
  logic [0:0]   s_axis_tuser = '0;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [1:0]   m_axis_tid;
  wire  [0:0]   m_axis_tuser;
  logic [159:0] ft_in_data = '0;
  wire  [159:0] ft_out_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_sof;
  wire  [31:0]  ring_out_data;

  yvec_top dut (.*);

  always #3.75 clk_core = ~clk_core;

  initial begin
    #7;
    forever #20 clk_ring = ~clk_ring;
  end

  initial begin
    #2;
    forever #5 clk_ft = ~clk_ft;
  end

  // SAMPLING
  // Icarus misjudges $isunknown on a concatenation of three or more operands, so the outputs
  // are gathered in a vector first and tested one bit at a time.
  wire [CONTROLS-1:0] controls;
  assign controls = {ring_out_sof, ring_out_valid, m_axis_tvalid, s_axis_tready};

  int       phase = -1;
  logic     core_held = 1'b0;       // own reset asserted long enough to have acted
  logic     ring_held = 1'b0;
  int       unknown [PHASES][CONTROLS];
  int       high_in_reset [PHASES][CONTROLS];
  realtime  first_unknown [PHASES][CONTROLS];
  realtime  first_high [PHASES][CONTROLS];

  function automatic string control_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "ring_out_valid";
      default: return "ring_out_sof";
    endcase
  endfunction

  function automatic string phase_name(int index);
    case (index)
      0: return "power-up reset";
      1: return "release";
      2: return "core reset alone";
      3: return "ring reset alone";
      default: return "ft reset alone";
    endcase
  endfunction

  task automatic sample(int first, int last, logic held);
    if (phase < 0) return;
    for (int index = first; index <= last; index++) begin
      if (controls[index] === 1'bx || controls[index] === 1'bz) begin
        if (unknown[phase][index] == 0) first_unknown[phase][index] = $realtime;
        unknown[phase][index]++;
      end else if (held && controls[index] !== 1'b0) begin
        if (high_in_reset[phase][index] == 0) first_high[phase][index] = $realtime;
        high_in_reset[phase][index]++;
      end
    end
  endtask

  always @(negedge clk_core) sample(0, 1, core_held);
  always @(negedge clk_ring) sample(2, 3, ring_held);

  // RESET SEQUENCE
  // Releases fall between clock edges and apart from each other, as they would from the board.
  initial begin
    for (int index = 0; index < PHASES * CONTROLS; index++) begin
      unknown[index / CONTROLS][index % CONTROLS] = 0;
      high_in_reset[index / CONTROLS][index % CONTROLS] = 0;
    end
    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
    rst_ft_n = 1'bx;
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_ft_n = 1'b0;

    #199;
    @(posedge clk_ring);
    core_held = 1'b1;
    ring_held = 1'b1;
    phase = 0;
    #400;

    @(posedge clk_ring);
    core_held = 1'b0;
    ring_held = 1'b0;
    phase = 1;
    #1.3 rst_core_n = 1'b1;
    #6.1 rst_ft_n = 1'b1;
    #5.9 rst_ring_n = 1'b1;
    #1400;

    phase = 2;
    #0.4 rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    core_held = 1'b1;
    repeat (16) @(posedge clk_core);
    core_held = 1'b0;
    #1.1 rst_core_n = 1'b1;
    #800;

    phase = 3;
    #0.2 rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    ring_held = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_held = 1'b0;
    #3.6 rst_ring_n = 1'b1;
    #800;

    phase = 4;
    #0.3 rst_ft_n = 1'b0;
    #100.4 rst_ft_n = 1'b1;
    #500;

    report();
    $finish;
  end

  // REPORT
  task automatic report;
    int failures = 0;
    for (int index = 0; index < PHASES; index++) begin
      string faults = "";
      for (int control = 0; control < CONTROLS; control++) begin
        if (unknown[index][control] > 0)
          faults = {faults, $sformatf(" %s unknown from %.1f ns (%0d samples);", control_name(control),
                                      first_unknown[index][control], unknown[index][control])};
        if (high_in_reset[index][control] > 0)
          faults = {faults, $sformatf(" %s high in reset at %.1f ns;", control_name(control),
                                      first_high[index][control])};
      end
      if (faults == "" && index != 1 && index != 4) begin
        $display("%-17s pass  every control output known, and low in its own reset", phase_name(index));
      end else if (faults == "") begin
        $display("%-17s pass  every control output known", phase_name(index));
      end else begin
        failures++;
        $display("%-17s FAIL %s", phase_name(index), faults);
      end
    end
    $display("XCHECK END %0d", failures);
  endtask

endmodule
