// Scan-enable rest check of botley_clock

`timescale 1ns / 1ps

module botley_clock_tb;
  logic       fclk = 1'b0;
  logic       rst_n_pin = 1'b0;
  logic       test_mode_pin = 1'b1;
  logic       scan_en_pin = 1'b0;
  logic [3:0] group_clk;
  logic       rst_n;
  logic       scan_shift;
  logic       test_mode;
  realtime    last_change = -1000.0;
  realtime    last_pulse [4];
  int         errors = 0;
  int         changes = 0;
  int         pulses = 0;
  int         seed = 1;
  realtime    first_edge = -1000.0;
  bit         waiting_edge = 1'b0;
  int         releases = 0;

  botley_clock dut (
    .fclk(fclk),
    .rst_n_pin(rst_n_pin),
    .test_mode_pin(test_mode_pin),
    .scan_en_pin(scan_en_pin),
    .group_clk(group_clk),
    .rst_n(rst_n),
    .scan_shift(scan_shift),
    .test_mode(test_mode)
  );

  always #5 fclk = ~fclk;

  // Note the first FCLK edge after each release of RST_N
  always @(posedge rst_n_pin) waiting_edge = 1'b1;
  always @(posedge fclk) begin
    if (waiting_edge && rst_n_pin) begin
      first_edge = $realtime;
      waiting_edge = 1'b0;
      releases++;
    end
  end

  // Record each scan-enable change
  always @(scan_shift) begin
    if (rst_n_pin) begin
      last_change = $realtime;
      changes++;
    end
  end

  // Check each group pulse against the last change and the shift pattern
  // No group may pulse within 40 ns after the scan enable changes, so its paths have a whole rotation.
  for (genvar g = 0; g < 4; g++) begin : gen_check
    initial last_pulse[g] = -1000.0;
    always @(posedge group_clk[g]) begin
      pulses++;
      if ($realtime - last_change < 40.0) begin
        $display("FAIL group %0d pulsed at %0t ns, %0t ns after the scan enable changed", g, $realtime,
                 $realtime - last_change);
        errors++;
      end
      // Every group rests on the first four edges after RST_N rises, so the release has four periods.
      if (releases > 0 && (!rst_n_pin || waiting_edge || $realtime - first_edge < 40.0)) begin
        $display("FAIL group %0d pulsed at %0t ns, in reset or %0t ns after the first edge after the release", g,
                 $realtime, $realtime - first_edge);
        errors++;
      end
      if ($realtime - last_pulse[g] < 40.0) begin
        $display("FAIL group %0d pulsed twice within 40 ns at %0t ns", g, $realtime);
        errors++;
      end
      last_pulse[g] = $realtime;
    end

    // A change inside a pulse reaches the falling-edge flip-flops of the group before they shift
    always @(negedge group_clk[g]) begin
      if (rst_n_pin && last_change >= last_pulse[g]) begin
        $display("FAIL scan enable changed at %0t ns, inside group %0d's pulse from %0t ns", last_change, g,
                 last_pulse[g]);
        errors++;
      end
    end
  end

  // Toggle SCAN_EN at random times
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("scan-enable rest check, seed %0d", seed);
    #23 rst_n_pin = 1'b1;
    repeat (400) begin
      repeat ($urandom(seed) % 23 + 1) @(posedge fclk);
      #($urandom % 9 + 1);
      scan_en_pin = ~scan_en_pin;
      seed = seed + 1;

      // Pulse RST_N now and then, releasing it with the fail bus timing
      if ($urandom(seed) % 16 == 0) begin
        @(posedge fclk);
        #($urandom % 4 + 1);
        rst_n_pin = 1'b0;
        repeat ($urandom % 3 + 4) @(posedge fclk);
        #(1.0 + ($urandom % 35) / 10.0);
        rst_n_pin = 1'b1;
      end
    end
    repeat (20) @(posedge fclk);
    $display("%0d scan-enable changes, %0d group pulses, %0d releases of RST_N", changes, pulses, releases);
    if (changes < 50 || pulses < 200 || releases < 10) begin
      $display("FAIL too few changes or pulses to judge");
      errors++;
    end
    if (errors == 0) $display("PASS scan-enable rest");
    else $display("FAIL scan-enable rest: %0d errors", errors);
    $finish;
  end
endmodule
