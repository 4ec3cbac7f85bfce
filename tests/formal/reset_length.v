// Botley formal reset length

// The slang front end has no global clock, so the read data proof counts FCLK edges at every solver step here,
// read by Yosys's own front end. A release of RST_N is allowed once the pin was high at the previous step, or
// after four rising FCLK edges with it low, the interface's minimum length.
module botley_reset_length (
  input  wire fclk,
  input  wire rst_n_pin,
  input  wire rst_n,
  output wire release_allowed,
  output reg  reset_done
);
  reg       rst_n_pin_before = 1'b0;
  reg       fclk_before = 1'b0;
  reg [2:0] low_edges = 3'd0;

  initial reset_done = 1'b0;

  always @($global_clock) begin
    rst_n_pin_before <= rst_n_pin;
    fclk_before <= fclk;
    if (rst_n_pin)
      low_edges <= 3'd0;
    else if (!fclk_before && fclk && low_edges != 3'd4)
      low_edges <= low_edges + 3'd1;
    if (!rst_n)
      reset_done <= 1'b1;
  end

  assign release_allowed = rst_n_pin_before || low_edges == 3'd4;
endmodule
