// Scan shift testbench for the Botley netlist

`timescale 1ns/1ps

module botley_scan_tb;

  localparam int MAX_SHIFTS = 1 << 15;
  localparam int CHECK_NS = 9;
  localparam int DRIVE_NS = 2;

  typedef enum int {UNKNOWN, REST, SHIFT, CAPTURE} rotation_kind_e;

  logic        fclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] fb_data = '0;
  logic [23:0] fb_addr = '0;
  logic        fb_valid = 1'b0;
  logic        fb_trig = 1'b0;
  logic        sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire  [3:0]  scan_out;

  botley dut (
    .FCLK(fclk),
    .FB_DATA(fb_data),
    .FB_VALID(fb_valid),
    .FB_ADDR(fb_addr),
    .FB_TRIG(fb_trig),
    .RST_N(rst_n),
    .SCK(sck),
    .SPI_CS_N(spi_cs_n),
    .SPI_MOSI(spi_mosi),
    .SPI_MISO(spi_miso),
    .FREEZE(scan_out[0]),
    .IRQ(scan_out[1]),
    .ARMED(scan_out[2]),
    .TRIGGERED(scan_out[3]),
    .TEST_MODE(test_mode),
    .SCAN_EN(scan_en)
  );

  always #5 fclk = ~fclk;

  int fclk_cycles;
  always @(posedge fclk) fclk_cycles++;

  // chain lengths and polarity from the database trace
  int length [4];
  bit inverted [4];
  int seed;

  // shifts and samples of each chain in each phase (0 before the capture, 1 after)
  bit in_log [4][2][MAX_SHIFTS];
  bit out_log [4][2][MAX_SHIFTS];
  int shifts [4][2];
  int known [4];
  bit driven [4];

  int checked_flush [4];
  int checked_random [4][2];
  int errors [4];
  int held_checks [4];
  int rest_shift [4][2];

  bit scan_en_plan [$];
  rotation_kind_e kind_plan [$];

  int unsigned random_state;
  int capture_rotation;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // bit shifted into chain g by shift k (from 1) of a phase: 0011 flush first, then random
  function automatic bit pattern_bit(int g, int phase, int k);
    if (phase == 0 && k <= length[g]) begin
      return bit'(((k - 1) >> 1) & 1);
    end
    return random_bit();
  endfunction

  // Kind of rotation r as the interface gives it: SCAN_EN is taken at the end of each rotation,
  // every group rests for one rotation after a change, and the register starts at 0 after reset.
  function automatic rotation_kind_e kind_of(int r);
    bit taken_before;
    bit taken;
    if (r == 0) begin
      return UNKNOWN;
    end
    taken = scan_en_plan[r - 1];
    taken_before = r >= 2 ? scan_en_plan[r - 2] : 1'b0;
    if (taken != taken_before) begin
      return REST;
    end
    return taken ? SHIFT : CAPTURE;
  endfunction

  // best lag of a failed chain: the length of a chain that would give the samples
  function automatic void report_lag(int g, int phase);
    int best_length = 0;
    int best_agree = -1;
    int best_compared = 0;
    for (int lag = 1; lag <= length[g] + 64; lag++) begin
      int agree = 0;
      int compared = 0;
      for (int k = lag; k <= shifts[g][phase]; k++) begin
        compared++;
        if (out_log[g][phase][k] == (in_log[g][phase][k - lag + 1] ^ inverted[g])) begin
          agree++;
        end
      end
      if (compared >= 64 && agree * best_compared > best_agree * compared) begin
        best_length = lag;
        best_agree = agree;
        best_compared = compared;
      end
    end
    $display("chain %0d: phase %0d samples fit a chain of %0d flip-flops best (%0d of %0d bits)",
             g, phase, best_length, best_agree, best_compared);
  endfunction

  // drive the scan inputs for edge k + 1
  task automatic drive_edge(int k);
    int r;
    int g;
    int phase;
    r = k / 4;
    g = k % 4;
    phase = r > capture_rotation ? 1 : 0;
    if (g == 0) begin
      scan_en = scan_en_plan[r];
    end
    if (kind_plan[r] == SHIFT) begin
      driven[g] = pattern_bit(g, phase, shifts[g][phase] + 1);
    end else begin
      driven[g] = random_bit();
    end
    for (int other = 0; other < 4; other++) begin
      fb_data[other] = other == g ? driven[g] : !driven[other];
    end
    fb_data[31:4] = random_state[27:0];
    fb_valid = random_bit();
    fb_trig = random_bit();
    fb_addr = random_state[23:0];
  endtask

  // sample the scan output of the group that edge k + 1 clocks and update its expected contents
  task automatic sample_edge(int k);
    int r;
    int g;
    int phase;
    int n;
    bit observable;
    bit value;
    bit expected;
    r = k / 4;
    g = k % 4;
    phase = r > capture_rotation ? 1 : 0;
    // Group 3 is sampled after the rotation's last edge, where the shift state takes SCAN_EN.
    observable = g == 3 ? scan_en_plan[r] : r > 0 && scan_en_plan[r - 1];
    value = scan_out[g];
    case (kind_plan[r])
      SHIFT: begin
        shifts[g][phase]++;
        n = shifts[g][phase];
        in_log[g][phase][n] = driven[g];
        out_log[g][phase][n] = value;
        known[g]++;
        if (known[g] >= length[g]) begin
          expected = in_log[g][phase][n - length[g] + 1] ^ inverted[g];
          if (observable) begin
            if (value !== expected) begin
              errors[g]++;
              if (errors[g] <= 20 && rest_shift[g][phase] >= n - length[g] + 1) begin
                $display("FAIL chain %0d: shift %0d of phase %0d gave %b, %b expected, a bit held in flip-flop %0d of the chain over the rest after shift %0d",
                         g, n, phase, value, expected, rest_shift[g][phase] - (n - length[g] + 1) + 1, rest_shift[g][phase]);
              end else if (errors[g] <= 20) begin
                $display("FAIL chain %0d: shift %0d of phase %0d gave %b, %b expected", g, n, phase, value, expected);
              end
            end
            if (rest_shift[g][phase] >= n - length[g] + 1) begin
              held_checks[g]++;
            end
            if (phase == 0 && n - length[g] + 1 <= length[g]) begin
              checked_flush[g]++;
            end else begin
              checked_random[g][phase]++;
            end
          end
        end
      end
      REST: begin
        // Skip the scan output while the chain rests
        // The scan enable is low in a rest, so the pin shows its functional output. The bits held over the
        // rest are checked by the shifts that follow it.
        n = shifts[g][phase];
        rest_shift[g][phase] = n;
      end
      default: begin
        known[g] = 0;
      end
    endcase
  endtask

  initial begin
    int first_shift;
    int pulse_rotation;
    int rotations;
    int longest;
    int failed;
    bit ok;

    for (int g = 0; g < 4; g++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", g), length[g]) || length[g] < 2 || length[g] > MAX_SHIFTS / 4) begin
        $display("FAIL setup: no usable +length%0d", g);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", g), inverted[g])) begin
        inverted[g] = 1'b0;
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    longest = 0;
    for (int g = 0; g < 4; g++) begin
      longest = longest > length[g] ? longest : length[g];
      known[g] = 0;
    end

    // Plan SCAN_EN by rotation. Shift from reset: the flush and then a random pattern through
    // every chain. SCAN_EN low at one rotation end in the random pattern gives two rest rotations
    // without a capture. Low at two rotation ends gives a rest and one capture, then shift again.
    first_shift = 2;
    pulse_rotation = first_shift + 2 * longest;
    capture_rotation = first_shift + 3 * longest + 4;
    rotations = capture_rotation + 2 + 2 * longest;
    for (int r = 0; r < rotations; r++) begin
      scan_en_plan.push_back(!(r == pulse_rotation || r == capture_rotation - 2 || r == capture_rotation - 1));
    end
    for (int r = 0; r < rotations; r++) begin
      kind_plan.push_back(kind_of(r));
    end
    if (kind_plan[first_shift] != SHIFT || kind_plan[pulse_rotation + 1] != REST || kind_plan[pulse_rotation + 2] != REST
        || kind_plan[pulse_rotation + 3] != SHIFT || kind_plan[capture_rotation] != CAPTURE
        || kind_plan[capture_rotation + 2] != SHIFT) begin
      $display("FAIL setup: the SCAN_EN plan does not give the planned shift, rest and capture rotations");
      $finish;
    end
    $display("plan: chains of %0d, %0d, %0d and %0d flip-flops, %0d rotations, rests in rotations %0d and %0d, capture in rotation %0d",
             length[0], length[1], length[2], length[3], rotations, pulse_rotation + 1, pulse_rotation + 2, capture_rotation);

    // reset in shift mode, released 2 ns after the edge counted as 0
    repeat (4) @(posedge fclk);
    #(DRIVE_NS);
    rst_n = 1'b1;

    // Edge k + 1 is group (k mod 4)'s edge in rotation k / 4. Drive its scan input 2 ns after edge
    // k, the complement around every other edge, and sample its scan output 9 ns after edge k + 1.
    for (int k = 0; k <= 4 * rotations; k++) begin
      if (k < 4 * rotations) begin
        drive_edge(k);
      end
      #(CHECK_NS - DRIVE_NS);
      if (k > 0) begin
        sample_edge(k - 1);
      end
      @(posedge fclk);
      #(DRIVE_NS);
    end

    // results per chain
    $display("patterns: flush 0011 and random through every chain from reset, SCAN_EN low at the end of rotation %0d",
             pulse_rotation);
    $display("patterns: (two rests, no capture), random again, SCAN_EN low at the ends of rotations %0d and %0d (rest,",
             capture_rotation - 2, capture_rotation - 1);
    $display("patterns: capture, rest), random after the capture");
    $display("cycles: %0d FCLK cycles, %0d rotations of the four groups", fclk_cycles, rotations);
    failed = 0;
    for (int g = 0; g < 4; g++) begin
      ok = errors[g] == 0 && checked_flush[g] >= length[g] && checked_random[g][0] >= length[g]
           && checked_random[g][1] >= length[g] && held_checks[g] > 0;
      $display("%s chain %0d: %0d flip-flops, %0d shifts, flush %0d bits, random %0d bits before and %0d after the capture, %0d bits held over a rest, %0d errors",
               ok ? "PASS" : "FAIL", g, length[g], shifts[g][0] + shifts[g][1], checked_flush[g], checked_random[g][0],
               checked_random[g][1], held_checks[g], errors[g]);
      if (!ok) begin
        failed++;
        report_lag(g, 0);
        report_lag(g, 1);
      end
    end
    if (failed == 0) begin
      $display("PASS scan shift: all four chains");
    end else begin
      $display("FAIL scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
