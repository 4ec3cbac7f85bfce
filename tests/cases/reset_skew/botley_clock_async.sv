// Botley clocks and reset, with the reset asserted asynchronously (bad case for the reset skew check)

module botley_clock (
  input  logic       fclk,
  input  logic       rst_n_pin,
  input  logic       test_mode_pin,
  input  logic       scan_en_pin,
  output logic [3:0] group_clk,
  output logic       rst_n,
  output logic       scan_shift,
  output logic       test_mode
);

  logic       rst_n_sync;
  logic [3:0] phase;
  logic       rotation_end;
  logic       shift_mode;
  logic       scan_request;
  logic       quiet;
  logic       scan_shift_delayed;
  logic [3:0] group_enable;

  assign test_mode = test_mode_pin;

  // Synchronize reset release
  botley_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_reset_sync (
    .clk(fclk),
    .rst_n(rst_n_pin),
    .d(1'b1),
    .q(rst_n_sync)
  );

  // Bypass the synchronizer in test modes
  assign rst_n = test_mode_pin ? rst_n_pin : rst_n_sync;

  // Rotate the phase
  always_ff @(posedge fclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'b0001;
    end else begin
      phase <= {phase[2:0], phase[3]};
    end
  end

  assign rotation_end = phase[3];
  assign scan_request = test_mode_pin & scan_en_pin;

  // Take the scan enable at the end of a rotation
  // Every rotation after reset or after a change of SCAN_EN is left without clock pulses, so the scan enable
  // has a full rotation to settle before the next group edge.
  always_ff @(posedge fclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_mode <= 1'b0;
      quiet <= 1'b1;
    end else if (rotation_end) begin
      shift_mode <= scan_request;
      quiet <= scan_request != shift_mode;
    end
  end

  // Move the scan enable one edge into the rest
  // shift_mode changes at the edge of group 3's last pulse, and the SPI flip-flops of group 3 shift on the
  // falling edge of that pulse, so the scan enable follows one edge later, when every group rests.
  always_ff @(posedge fclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_shift_delayed <= 1'b0;
    end else begin
      scan_shift_delayed <= shift_mode;
    end
  end

  assign scan_shift = scan_shift_delayed & test_mode_pin;

  // Stagger gates
  for (genvar g = 0; g < 4; g++) begin : gen_stagger
    always_comb begin
      if (!test_mode_pin) begin
        group_enable[g] = 1'b1;
      end else if (quiet) begin
        group_enable[g] = 1'b0;
      end else if (shift_mode) begin
        group_enable[g] = phase[g];
      end else begin
        group_enable[g] = phase[0];
      end
    end

    botley_clock_gate #(
      .TEST_ENABLE(1'b0)
    ) u_gate (
      .clk(fclk),
      .enable(group_enable[g]),
      .test_enable(1'b0),
      .clk_gated(group_clk[g])
    );
  end

endmodule
