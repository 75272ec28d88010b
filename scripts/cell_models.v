// Models of the kit's clock gates and latches, which the Liberty import leaves out or gets wrong.

// CLOCK GATES
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;

  always @(CLK or GATE)
    if (!CLK) enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

// LATCHES
module sg13g2_dlhq_1 (D, GATE, Q);
  input D;
  input GATE;
  output reg Q;

  always @(D or GATE)
    if (GATE) Q <= D;
endmodule

module sg13g2_dlhrq_1 (D, GATE, RESET_B, Q);
  input D;
  input GATE;
  input RESET_B;
  output reg Q;

  always @(D or GATE or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule

module sg13g2_dlhr_1 (D, GATE, RESET_B, Q, Q_N);
  input D;
  input GATE;
  input RESET_B;
  output Q;
  output Q_N;

  sg13g2_dlhrq_1 u_latch (.D(D), .GATE(GATE), .RESET_B(RESET_B), .Q(Q));
  assign Q_N = ~Q;
endmodule

module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D;
  input GATE_N;
  input RESET_B;
  output reg Q;

  always @(D or GATE_N or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
endmodule

module sg13g2_dllr_1 (D, GATE_N, RESET_B, Q, Q_N);
  input D;
  input GATE_N;
  input RESET_B;
  output Q;
  output Q_N;

  sg13g2_dllrq_1 u_latch (.D(D), .GATE_N(GATE_N), .RESET_B(RESET_B), .Q(Q));
  assign Q_N = ~Q;
endmodule
