`timescale 1ns/1ps

// Functional models of the kit cells that the RTL instantiates, for Verilator

module sky130_fd_sc_hd__a21oi_1 (input wire A1, input wire A2, input wire B1, output wire Y);
  assign Y = ~((A1 & A2) | B1);
endmodule

module sky130_fd_sc_hd__o21ai_1 (input wire A1, input wire A2, input wire B1, output wire Y);
  assign Y = ~((A1 | A2) & B1);
endmodule

module sky130_fd_sc_hd__inv_1 (input wire A, output wire Y);
  assign Y = ~A;
endmodule

module sky130_fd_sc_hd__nand2_1 (input wire A, input wire B, output wire Y);
  assign Y = ~(A & B);
endmodule

module sky130_fd_sc_hd__nor2_1 (input wire A, input wire B, output wire Y);
  assign Y = ~(A | B);
endmodule

module sky130_fd_sc_hd__xor2_1 (input wire A, input wire B, output wire X);
  assign X = A ^ B;
endmodule

module sky130_fd_sc_hd__xnor2_1 (input wire A, input wire B, output wire Y);
  assign Y = ~(A ^ B);
endmodule

module sky130_fd_sc_hd__mux2_4 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

// Transparent while GATE_N is low
module sky130_fd_sc_hd__dlxtn_1 (input wire D, input wire GATE_N, output wire Q);
  reg state;

  always @(GATE_N or D)
    if (!GATE_N)
      state <= D;

  assign Q = state;
endmodule

// Enable latched while CLK is low
module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
