// Botley formal cell models

// The stagger gates are open in functional mode, so every gate passes its clock. The functional gates then
// load the limits and first-fail entries at every edge, which reaches the proof only through the limit
// flags, and those are left free.
module sg13g2_lgcp_1 (output logic GCLK, input logic CLK, input logic GATE);
  assign GCLK = CLK;
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  assign GCLK = CLK;
endmodule

module sg13g2_mux2_1 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule

// The SRAM outputs are left free.
(* blackbox *)
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
endmodule
