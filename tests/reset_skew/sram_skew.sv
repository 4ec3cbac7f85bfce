// SRAM model with skewed input pins

`timescale 1ns / 1ps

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

  logic [63:0] memory [1024];
  logic        enable;
  logic        write;
  logic        read;
  logic [9:0]  address;
  logic [63:0] data;

  // Sample each pin at its share of the reset skew
  // The enables are taken 9 ns and the address and data 1 ns before the next 10 ns edge, as if RST_N reached
  // the enable registers 8 ns after the address and data registers. A change right after a clock edge is
  // taken whole, so only a change between edges can be seen half done.
  initial forever begin
    @(posedge A_CLK);
    #1.0;
    enable = A_MEN;
    write = A_WEN;
    read = A_REN;
    #8.0;
    address = A_ADDR;
    data = A_DIN;
  end

  // Access the array
  always @(posedge A_CLK) begin
    if (enable && write) memory[address] <= (memory[address] & ~A_BM) | (data & A_BM);
    if (enable && read && !write) A_DOUT <= memory[address];
  end

endmodule
