// Botley testbench cases

`timescale 1ns / 1ps

package botley_cases_pkg;
  import botley_model_pkg::*;
  import botley_host_pkg::*;

  class botley_cases extends botley_host;

    function new();
      super.new();
    endfunction

    function int channel_reg(input int channel, input int offset);
      return ADDR_CHANNEL + 8 * channel + offset;
    endfunction

    // Queue count random vectors and trigger on one of them, then stop and check.
    task stream_capture(input string name, input bit [31:0] ctrl, input int pre, input int post,
                        input bit [31:0] mask, input int count, input int density, input int fail_pct,
                        input int trigger_at, input bit all_channels = 0);
      begin_case(name);
      configure(pre, post, mask);
      capture_arm(name, ctrl);
      for (int i = 0; i < count; i++) begin
        bit fails = $urandom_range(1, 100) <= fail_pct;
        push(1, i == trigger_at, fails ? fails_of(density) : 32'h0);
      end
      wait_bus_drained();
      capture_stop();
      capture_check(all_channels);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Workload: full records every cycle, for throughput, FREEZE latency and power

    // five to eight of channels 24 to 31 fail, always including the given channel, so every record is full
    function bit [31:0] workload_fails(input int channel);
      bit [31:0] fails = 0;
      fails[channel] = 1;
      while (popcount32(fails) < 5 || $urandom_range(0, 1) == 1) begin
        fails[$urandom_range(24, 31)] = 1;
        if (popcount32(fails) == 8) break;
      end
      return fails;
    endfunction

    task run_workload();
      int latency_full;
      int latency_limit;
      int recorded;
      int presented = 0;

      begin_case("workload: full records every cycle, trigger, post region to the full freeze");
      reg_write(ADDR_IRQ_ENABLE, IRQ_FREEZE);
      configure(16, 32, 0);
      must_read[31] = 1;
      capture_arm("workload full freeze", CTRL_TRIG_EN);
      $display("FIGURE workload_from_ns %0d", int'($realtime));
      for (int i = 0; i < 3000; i++) push(1, i == 2980, workload_fails(31));
      wait_frozen();
      $display("FIGURE workload_to_ns %0d", int'($realtime));
      capture_check(0);

      // vectors recorded per valid vector presented before the memory fills
      for (int t = last_result.b_arm; t <= last_result.full_edge + 4; t++) begin
        if (history.vector_at(t).valid) presented++;
      end
      must_read[31] = 0;
      recorded = int'(last_obs.channel_words[31][0]);
      if (!last_obs.channel_read[31]) fail("bench error: COUNT[31] was not read");
      latency_full = freeze_latency(last_result.full_edge);
      $display("  %0d of %0d valid vectors recorded, full freeze seen %0d edges after the crossing vector",
               recorded, presented, latency_full);

      begin_case("workload: limit freeze at full records every cycle");
      clear_irq();
      set_limit(30, 1500);
      configure(16, 4096, 0);
      capture_arm("workload limit freeze", CTRL_LIMIT_EN);
      for (int i = 0; i < 1560; i++) push(1, 0, workload_fails(30));
      capture_check(0);
      latency_limit = freeze_latency(last_result.limit_edge);
      $display("  limit freeze seen %0d edges after the crossing vector", latency_limit);
      if (last_result.causes != CAUSE_LIMIT) fail("the limit capture did not end by its limit");

      reg_write(ADDR_IRQ_ENABLE, 0);
      clear_irq();
      $display("FIGURE throughput_pct %0d", presented == 0 ? 0 : (100 * recorded) / presented);
      $display("FIGURE freeze_latency_cycles %0d", latency_full > latency_limit ? latency_full : latency_limit);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Registers, SPI and status byte

    // A read from address with FCLK held low for pause_ns from the end of the address. The fetch of word 0 may
    // start once the address is in, that of word k once word k - 1 starts to shift out. A word must read 0
    // when FCLK was stopped from that start to its own first bit, because its fetch cannot have been
    // acknowledged. It must read its register when FCLK ran from the start of the previous word's fetch,
    // which is a normal read. Any other word reads 0 or its register, as its fetch was acknowledged in time
    // or not.
    task read_fclk_stopped(input int address, input real pause_ns, input bit [31:0] expected [$]);
      int words = expected.size();
      real fetch_start [$];

      spi_phase = 5.0;
      spi_fclk_pause_ns = pause_ns;
      spi_transfer(8'h03, 16'(address), words);

      // the pause itself
      checks++;
      if (fclk_last_edge > spi_addr_done || fclk_restart < spi_addr_done + pause_ns)
        fail($sformatf("bench error: FCLK stopped from %0.1f ns to %0.1f ns, address done at %0.1f ns",
                       fclk_last_edge, fclk_restart, spi_addr_done));
      $display("  FCLK stopped from %0.1f ns to %0.1f ns, restarting %0.1f ns after the address", fclk_last_edge,
               fclk_restart, fclk_restart - spi_addr_done);

      fetch_start.push_back(spi_addr_done);
      for (int k = 1; k < words; k++) fetch_start.push_back(spi_word_done[k - 1]);
      for (int k = 0; k < words; k++) begin
        string what = $sformatf("word %0d (%04h) of a read with FCLK stopped for %0.0f ns", k, 16'(address + k),
                                pause_ns);
        real first_bit = spi_word_done[k];
        real since = fetch_start[k > 0 ? k - 1 : 0];
        bit stopped = fclk_last_edge <= fetch_start[k] && fclk_restart > first_bit;
        bit running = fclk_restart <= since || fclk_last_edge >= first_bit;
        if (stopped) begin
          expect_value({what, ", fetched while FCLK was stopped"}, 0, spi_rdata[k]);
          $display("  word %0d reads %08h, 0 as its fetch cannot have been acknowledged", k, spi_rdata[k]);
        end else if (running) begin
          expect_value({what, ", fetched with FCLK running"}, expected[k], spi_rdata[k]);
          $display("  word %0d reads %08h, its register fetched with FCLK running", k, spi_rdata[k]);
        end else begin
          checks++;
          if (spi_rdata[k] != 0 && spi_rdata[k] != expected[k])
            fail($sformatf("%s expected 00000000 or %08h seen %08h", what, expected[k], spi_rdata[k]));
          $display("  word %0d reads %08h, where 0 and its register %08h are both allowed", k, spi_rdata[k],
                   expected[k]);
        end
      end
    endtask

    task run_registers();
      bit [31:0] table_words [0:63];
      bit [31:0] clamp_rows [0:63];
      bit [31:0] value;
      bit [31:0] lanes [4];
      bit [31:0] first;
      bit [31:0] second;
      real t_first;
      real t_second;
      int unmapped [10] = '{'h000C, 'h000F, 'h0010, 'h00FF, 'h0200, 'h1000, 'h3FFF, 'h8000, 'hC000, 'hFFFF};
      int channels [3] = '{0, 13, 31};
      bit [7:0] opcodes [10] = '{8'h00, 8'h01, 8'h04, 8'h13, 8'h42, 8'h82, 8'hC3, 8'hFF, 8'h07, 8'h80};
      bit [3:0] irq_bits [3] = '{IRQ_FREEZE, IRQ_DRAINED, IRQ_TRIGGER};
      bit [31:0] stopped_words [$];

      begin_case("registers: STOP outside a capture is ignored");
      reg_write(ADDR_CTRL, CTRL_STOP);
      wait_edges(20);
      reg_expect(ADDR_STATUS, 32'h8, "STATUS after STOP in Idle");
      expect_value("FREEZE after STOP in Idle", 0, {31'h0, pins_last[PIN_FREEZE]});

      begin_case("registers: reset values");
      $readmemh("tests/cases/registers.hex", table_words);
      reg_read_burst(ADDR_ID, 12);
      for (int k = 0; k < 12; k++) begin
        expect_value($sformatf("reset value of %04h", table_words[3 * k]),
                     table_words[3 * k + 1] | (k == 0 ? entries : 0), spi_rdata[k]);
      end
      reg_read_burst(ADDR_CHANNEL, 8 * CHANNELS);
      foreach (spi_rdata[k]) expect_value($sformatf("reset value of %04h", ADDR_CHANNEL + k), 0, spi_rdata[k]);
      foreach (unmapped[k]) reg_expect(unmapped[k], 0, $sformatf("unmapped %04h", unmapped[k]));

      begin_case("registers: reserved bits, read-only and unmapped writes");
      for (int k = 0; k < 12; k++) begin
        int address = int'(table_words[3 * k]);
        bit [31:0] reset_value = table_words[3 * k + 1] | (k == 0 ? entries : 0);
        bit [31:0] writable = table_words[3 * k + 2];
        reg_write(address, address == ADDR_CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
        reg_expect(address, writable != 0 ? writable : reset_value, $sformatf("%04h after writing ones", address));
        if (writable != 0) begin
          reg_write(address, 0);
          reg_expect(address, 0, $sformatf("%04h after writing zero", address));
          reg_write(address, reset_value);
        end
      end
      foreach (channels[i]) begin
        for (int k = 0; k < 5; k++) begin
          int address = channel_reg(channels[i], k);
          bit [31:0] writable = table_words[36 + 3 * k + 2];
          reg_write(address, 32'hFFFF_FFFF);
          reg_expect(address, writable, $sformatf("%04h after writing ones", address));
          if (writable != 0) reg_write(address, 0);
        end
      end
      reg_write(16'h000C, 32'hFFFF_FFFF);
      reg_write(16'h00FF, 32'hFFFF_FFFF);
      reg_write(16'h0200, 32'hFFFF_FFFF);
      if (entries == 1) reg_write(channel_reg(4, 5), 32'hFFFF_FFFF);
      reg_expect(16'h000C, 0, "unmapped 000C after a write");
      reg_expect(16'h0200, 0, "unmapped 0200 after a write");
      if (entries == 1) reg_expect(channel_reg(4, 5), 0, "FIRST_ADDR[4][1] with one entry");
      reg_read_burst(ADDR_ID, 12);
      for (int k = 0; k < 12; k++) begin
        expect_value($sformatf("%04h after the unmapped writes", k), table_words[3 * k + 1] | (k == 0 ? entries : 0),
                     spi_rdata[k]);
      end
      reg_read_burst(ADDR_MEM, 4);
      foreach (lanes[k]) lanes[k] = spi_rdata[k];
      reg_write_burst(ADDR_MEM, '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0});
      reg_read_burst(ADDR_MEM, 4);
      foreach (lanes[k]) expect_value($sformatf("memory word 0 lane %0d after a write to the window", k), lanes[k],
                                       spi_rdata[k]);

      begin_case("registers: address increment and wrap");
      reg_write_burst(16'hFFFE, '{32'h1, 32'h2, 32'h3, CTRL_TRIG_EN | CTRL_FULL_ONLY});
      reg_read_burst(16'hFFFF, 3);
      expect_value("FFFF", 0, spi_rdata[0]);
      expect_value("ID after the wrap", 32'h424C_5910 | entries, spi_rdata[1]);
      expect_value("CTRL written across the wrap", CTRL_TRIG_EN | CTRL_FULL_ONLY, spi_rdata[2]);
      reg_write(ADDR_CTRL, 0);
      reg_write_burst(ADDR_IRQ_ENABLE, '{32'h5, 32'd77, 32'd99});
      reg_read_burst(ADDR_IRQ_ENABLE, 3);
      expect_value("IRQ_ENABLE in a burst", 32'h5, spi_rdata[0]);
      expect_value("PRE_DEPTH in a burst", 77, spi_rdata[1]);
      expect_value("POST_LIMIT in a burst", 99, spi_rdata[2]);
      reg_write_burst(ADDR_IRQ_ENABLE, '{32'h0, 32'd1024, 32'd4096});

      // Six words from IRQ_ENABLE, MASK last. The short pause ends within word 0 and the long one within
      // word 1, so that each leaves one word whose fetch cannot be acknowledged in time and the next ones
      // to either value.
      begin_case("registers: reads with FCLK stopped after the address");
      reg_write_burst(ADDR_IRQ_ENABLE, '{32'h5, 32'd77, 32'd99});
      reg_write(ADDR_MASK, 32'hA5C3_0F96);
      stopped_words = '{32'h5, 32'd77, 32'd99, 32'h0, 32'h0, 32'hA5C3_0F96};
      read_fclk_stopped(ADDR_IRQ_ENABLE, 1500.0, stopped_words);
      read_fclk_stopped(ADDR_IRQ_ENABLE, 4000.0, stopped_words);
      reg_read_burst(ADDR_IRQ_ENABLE, 6);
      foreach (stopped_words[k])
        expect_value($sformatf("%04h read with FCLK running again", ADDR_IRQ_ENABLE + k), stopped_words[k],
                     spi_rdata[k]);
      $display("  six words read back with FCLK running again");
      reg_write_burst(ADDR_IRQ_ENABLE, '{32'h0, 32'd1024, 32'd4096});
      reg_write(ADDR_MASK, 0);

      begin_case("registers: opcodes other than read and write");
      foreach (opcodes[k]) begin
        spi_wdata = '{32'hDEAD_BEEF};
        spi_transfer(opcodes[k], ADDR_MASK, 1);
        reg_expect(ADDR_MASK, 0, $sformatf("MASK after opcode %02h", opcodes[k]));
      end

      begin_case("registers: partial words and short transactions");
      spi_wdata = '{32'h1234_5678};
      spi_stop_bits = 24 + 20;
      spi_transfer(8'h02, ADDR_MASK, 1);
      reg_expect(ADDR_MASK, 0, "MASK after a partial word");
      spi_wdata = '{32'h3, 32'h55};
      spi_stop_bits = 24 + 32 + 16;
      spi_transfer(8'h02, ADDR_IRQ_ENABLE, 2);
      shadow_irq_enable = 4'h3;
      reg_read_burst(ADDR_IRQ_ENABLE, 2);
      expect_value("IRQ_ENABLE before a partial word", 32'h3, spi_rdata[0]);
      expect_value("PRE_DEPTH after a partial word", 1024, spi_rdata[1]);
      reg_write(ADDR_IRQ_ENABLE, 0);
      spi_stop_bits = 5;
      spi_transfer(8'h02, ADDR_MASK, 1);
      spi_transfer(8'h03, ADDR_ID, 0);
      spi_stop_bits = 32 + 16;
      spi_transfer(8'h03, ADDR_ID, 1);
      reg_read_burst(ADDR_ID, 3);
      expect_value("ID after short reads", 32'h424C_5910 | entries, spi_rdata[0]);
      expect_value("CTRL after short reads", 0, spi_rdata[1]);
      expect_value("STATUS after short reads", 32'h8, spi_rdata[2]);

      // R6: SPI_CS_N rises with the last falling SCK edge, at every FCLK phase
      begin_case("registers: R6 SPI_CS_N rising at the earliest time at every FCLK phase");
      for (int p = 0; p < 20; p++) begin
        value = {8'hA5, 8'(p), 8'h5A, ~8'(p)};
        spi_phase = p * 0.5;
        spi_cs_early = 1;
        reg_write(ADDR_MASK, value);
        spi_start_at = last_cs_rise + 80.0;
        reg_expect(ADDR_MASK, value, $sformatf("MASK written at phase %0.1f ns", p * 0.5));
        spi_phase = p * 0.5 + 0.25;
        spi_cs_early = 1;
        reg_write(channel_reg(p, 1), {8'h0, ~value[23:0]});
        spi_start_at = last_cs_rise + 80.0;
        reg_expect(channel_reg(p, 1), {8'h0, ~value[23:0]}, $sformatf("LIMIT[%0d] written at phase %0.2f ns", p,
                                                                       p * 0.5 + 0.25));
      end
      spi_cs_early = 1;
      reg_write_burst(ADDR_PRE_DEPTH, '{32'd33, 32'd333});
      spi_start_at = last_cs_rise + 80.0;
      reg_read_burst(ADDR_PRE_DEPTH, 2);
      expect_value("PRE_DEPTH from a burst ending early", 33, spi_rdata[0]);
      expect_value("POST_LIMIT from a burst ending early", 333, spi_rdata[1]);
      reg_write(ADDR_MASK, 0);
      for (int p = 0; p < 20; p++) set_limit(p, 0);

      // R4: status byte ready, in reset, armed, triggered and frozen
      begin_case("registers: R4 status byte when ready and idle");
      reg_read(ADDR_ID, value);
      expect_value("status byte when idle", 8'h62, spi_status);

      begin_case("registers: R4 status byte in reset");
      @(fclk_rose);
      #(2.0);
      reset_asserted();
      wait_edges(100);
      spi_wdata = '{32'd55};
      spi_transfer(8'h02, ADDR_PRE_DEPTH, 1);
      expect_value("status byte of a write in reset", 8'h42, spi_status);
      reg_read(ADDR_ID, value);
      expect_value("status byte of a read in reset", 8'h42, spi_status);
      expect_value("read in reset", 0, value);
      @(fclk_rose);
      #(2.0);
      reset_released();
      spi_start_at = earliest_access();
      reg_expect(ADDR_PRE_DEPTH, 1024, "PRE_DEPTH after a write in reset");

      begin_case("registers: R4 status byte armed, triggered and frozen");
      configure(16, 64, 0);
      capture_arm("status byte", CTRL_TRIG_EN);
      wait_edges(150);
      reg_read(ADDR_STATUS, value);
      expect_value("status byte while armed", 8'h70, spi_status);
      expect_value("STATUS while armed", 32'h1, value & 32'hFFFF);
      push(1, 1, 0);
      wait_edges(150);
      reg_read(ADDR_STATUS, value);
      expect_value("status byte once triggered", 8'h78, spi_status);
      expect_value("STATUS once triggered", 32'h3, value & 32'hFFFF);
      reg_write(ADDR_IRQ_ENABLE, IRQ_FREEZE);
      capture_stop();
      wait_edges(150);
      reg_read(ADDR_STATUS, value);
      expect_value("status byte when frozen", 8'h6F, spi_status);
      capture_check(0);

      begin_case("registers: IRQ pin and W1C");
      reg_write(ADDR_IRQ_ENABLE, 0);
      wait_edges(8);
      expect_value("IRQ with nothing enabled", 0, {31'h0, pins_last[PIN_IRQ]});
      foreach (irq_bits[b]) begin
        bit [3:0] bit_value = irq_bits[b];
        reg_write(ADDR_IRQ_ENABLE, bit_value);
        wait_edges(8);
        expect_value($sformatf("IRQ with enable %04b", bit_value), 1, {31'h0, pins_last[PIN_IRQ]});
        reg_write(ADDR_IRQ_STATUS, bit_value);
        wait_edges(8);
        expect_value($sformatf("IRQ after clearing %04b", bit_value), 0, {31'h0, pins_last[PIN_IRQ]});
      end
      reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing every bit");

      begin_case("registers: memory read while capturing returns 0 and sets ERR_MEM_READ");
      configure(16, 4096, 0);
      capture_arm("read while capturing", CTRL_TRIG_EN);
      for (int i = 0; i < 40; i++) push(1, i == 20, fails_of(DENSITY_FEW));
      wait_bus_drained();
      reg_read_burst(ADDR_MEM, 4);
      foreach (spi_rdata[k]) expect_value($sformatf("memory lane %0d while capturing", k), 0, spi_rdata[k]);
      mem_err_expected = 1;
      reg_write(ADDR_IRQ_ENABLE, IRQ_ERROR);
      wait_edges(8);
      expect_value("IRQ on ERR_MEM_READ", 1, {31'h0, pins_last[PIN_IRQ]});
      capture_stop();
      capture_check(0);

      begin_case("registers: arming clears ERR_MEM_READ but not IRQ_STATUS");
      reg_write(ADDR_IRQ_ENABLE, 0);
      capture_arm("after a read error", CTRL_TRIG_EN);
      wait_edges(100);
      reg_expect(ADDR_IRQ_STATUS, IRQ_FREEZE | IRQ_DRAINED | IRQ_TRIGGER | IRQ_ERROR, "IRQ_STATUS after arming");

      // CYCLE_LO counts FCLK cycles while capturing
      begin_case("registers: cycle counter while capturing");
      reg_read(ADDR_CYCLE_LO, first);
      t_first = spi_addr_done;
      reg_expect(ADDR_CYCLE_HI, 0, "CYCLE_HI");
      wait_edges(1000);
      reg_read(ADDR_CYCLE_LO, second);
      t_second = spi_addr_done;
      if (real'(second - first) - (t_second - t_first) / period > 8.0 ||
          (t_second - t_first) / period - real'(second - first) > 8.0)
        fail($sformatf("CYCLE_LO advanced %0d in %0.0f ns", second - first, t_second - t_first));
      capture_stop();
      capture_check(0);
      clear_irq();

      // clamping at arming, rows of PRE_DEPTH, POST_LIMIT written (FFFFFFFF for none) and in force
      begin_case("registers: PRE_DEPTH and POST_LIMIT at arming and while armed");
      $readmemh("tests/cases/clamp.hex", clamp_rows);
      for (int row = 0; clamp_rows[4 * row + 2] != 0 && row < 16; row++) begin
        bit [31:0] pre = clamp_rows[4 * row];
        bit [31:0] post = clamp_rows[4 * row + 1];
        if (pre != 32'hFFFF_FFFF) reg_write(ADDR_PRE_DEPTH, pre);
        if (post != 32'hFFFF_FFFF) reg_write(ADDR_POST_LIMIT, post);
        capture_arm($sformatf("clamp row %0d", row), 0);
        reg_read_burst(ADDR_PRE_DEPTH, 2);
        expect_value($sformatf("PRE_DEPTH in force, row %0d", row), clamp_rows[4 * row + 2], spi_rdata[0]);
        expect_value($sformatf("POST_LIMIT in force, row %0d", row), clamp_rows[4 * row + 3], spi_rdata[1]);
        if (row % 4 == 0) begin
          reg_write_burst(ADDR_PRE_DEPTH, '{32'd7, 32'd9});
          reg_read_burst(ADDR_PRE_DEPTH, 2);
          expect_value("PRE_DEPTH written while armed", clamp_rows[4 * row + 2], spi_rdata[0]);
          expect_value("POST_LIMIT written while armed", clamp_rows[4 * row + 3], spi_rdata[1]);
        end
        capture_stop();
        if (row % 4 == 0) capture_check(0);
        else capture_discard();
      end
      clear_irq();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Records and packing

    task run_records();
      bit [35:0] streams [0:255];
      int line = 0;
      int number = 0;

      stream_capture("records: no fails, trigger on a passing vector", CTRL_TRIG_EN, 4, 12, 0, 150, DENSITY_NONE, 0,
                     100);
      stream_capture("records: sparse single-channel fails", CTRL_TRIG_EN, 4, 12, 0, 300, DENSITY_SINGLE, 8, 200);
      stream_capture("records: dense, compact records every cycle", CTRL_TRIG_EN, 4, 12, 0, 120, DENSITY_FEW, 100, 60);
      stream_capture("records: all 32 channels fail", CTRL_TRIG_EN, 4, 12, 0, 60, DENSITY_ALL, 100, 30);
      stream_capture("records: 5 to 31 channels fail", CTRL_TRIG_EN, 4, 12, 0, 80, DENSITY_WIDE, 50, 40);
      stream_capture("records: FULL_ONLY", CTRL_TRIG_EN | CTRL_FULL_ONLY, 4, 12, 0, 150, DENSITY_FEW, 20, 100);

      begin_case("records: masked channels, trigger whose fails are all masked");
      configure(4, 12, 32'hF0F0_F0F0);
      capture_arm("masked channels", CTRL_TRIG_EN);
      for (int i = 0; i < 150; i++) begin
        if (i == 100) push(1, 1, 32'hF000_0000);
        else push(1, 0, $urandom_range(0, 1) ? fails_of(DENSITY_FEW) : fails_of(DENSITY_WIDE));
      end
      wait_bus_drained();
      capture_stop();
      capture_check(1);
      reg_write(ADDR_MASK, 0);

      // R1: directed trigger placements, each ending with the expected parity of TRIG_PTR
      $readmemh("tests/cases/trigger_streams.hex", streams);
      while (streams[line][35:32] != 4'hF) begin
        int parity;
        number++;
        begin_case($sformatf("records: R1 trigger placement %0d", number));
        configure(4, 12, 0);
        capture_arm($sformatf("R1 trigger placement %0d", number), CTRL_TRIG_EN);
        while (!streams[line][34]) begin
          push(streams[line][32], streams[line][33], streams[line][31:0]);
          line++;
        end
        parity = int'(streams[line][0]);
        line++;
        wait_bus_drained();
        capture_stop();
        capture_check(0);
        if (!last_result.triggered || last_result.trig_ptr % 2 != parity)
          fail($sformatf("R1 case %0d: the trigger record starts in half %0d, the case expects parity %0d", number,
                         last_result.trig_ptr, parity));
      end

      begin_case("records: FB_TRIG without FB_VALID, after the trigger, and with TRIG_EN 0");
      configure(4, 12, 0);
      capture_arm("trigger rules", CTRL_TRIG_EN);
      push(0, 1, 32'h1);
      push(0, 1, 32'h3);
      push(1, 0, 32'h1);
      push(1, 0, 32'h2);
      push(0, 1, 32'h4);
      push(1, 1, 32'h8);
      push(1, 1, 32'h10);
      push(1, 1, 32'h0);
      push(1, 0, 32'h20);
      wait_bus_drained();

      // a write to the memory window is ignored and is not a refused read
      reg_write(ADDR_MEM + 5, 32'hFFFF_FFFF);
      capture_stop();
      capture_check(0);
      configure(4, 12, 0);
      capture_arm("trigger disabled", 0);
      for (int i = 0; i < 60; i++) push(1, 1, fails_of(DENSITY_SINGLE));
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      if (last_result.triggered) fail("a trigger was accepted with TRIG_EN 0");

      // TRIG_EN and FULL_ONLY hold from arming, so clearing TRIG_EN and setting FULL_ONLY here changes nothing
      begin_case("records: TRIG_EN and FULL_ONLY written during capture");
      configure(4, 12, 0);
      capture_arm("CTRL written during capture", CTRL_TRIG_EN);
      for (int i = 0; i < 600; i++) push(1, i == 590, i % 4 == 0 ? fails_of(DENSITY_FEW) : 32'h0, i == 20 ? 200 : 0);
      wait_tag(200);
      reg_write(ADDR_CTRL, CTRL_FULL_ONLY);
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      if (!last_result.triggered) fail("the trigger was not accepted after TRIG_EN was cleared during capture");
      reg_write(ADDR_CTRL, 0);

      // Slot k of an octet is found by counting that octet's failing channels, so four channels of one octet
      // are needed to reach the last slot from every channel below it
      begin_case("records: compact channel lists, up to four failing channels in one octet");
      configure(64, 4096, 0);
      capture_arm("compact channel lists", 0);
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i <= 4; i++) push(1, 0, 32'hF << (8 * q + i));
        for (int k = 0; k < 6; k++) begin
          bit [31:0] octet = 0;
          while (popcount32(octet) < 2 + k % 3) octet[$urandom_range(0, 7)] = 1;
          push(1, 0, octet << (8 * q));
        end
      end
      push(1, 0, 32'h0000_0180);
      push(1, 0, 32'h0003_8000);
      push(1, 0, 32'h8000_0001);
      push(1, 0, 32'h0101_0101);
      wait_bus_drained();
      capture_stop();
      capture_check(0);

      begin_case("records: a full record after 126 compact records");
      configure(8, 4096, 0);
      capture_arm("compact run", 0);
      for (int i = 0; i < 140; i++) push(1, 0, fails_of(DENSITY_SINGLE));
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      if (!last_result.records[127].full || last_result.records[126].full || last_result.records[128].full)
        fail("the compact run limit was not exercised");

      begin_case("records: mixed stream");
      configure(8, 24, 32'h00FF_0000);
      capture_arm("mixed stream", CTRL_TRIG_EN);
      for (int segment = 0; segment < 6; segment++) begin
        int density = $urandom_range(DENSITY_NONE, DENSITY_ALL);
        int fail_pct = $urandom_range(10, 100);
        for (int i = 0; i < 100; i++) begin
          bit fails = $urandom_range(1, 100) <= fail_pct;
          push(segment * 100 + i == 450 || $urandom_range(0, 4) != 0, segment * 100 + i == 450,
               fails ? fails_of(density) : 32'h0);
        end
      end
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      reg_write(ADDR_MASK, 0);
      clear_irq();

      // IRQ_STATUS.TRIGGER sets at the trigger's commit edge and the IRQ pin register loads one edge later
      begin_case("records: IRQ pin on the trigger");
      reg_write(ADDR_IRQ_ENABLE, IRQ_TRIGGER);
      configure(8, 4096, 0);
      capture_arm("IRQ on the trigger", CTRL_TRIG_EN);
      for (int i = 0; i < 40; i++) push(1, i == 20, fails_of(DENSITY_FEW));
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      reg_write(ADDR_IRQ_ENABLE, 0);
      clear_irq();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Ring and memory placement

    task run_ring();
      begin_case("ring: wrap with RING_POS and WRAPPED");
      configure(8, 4096, 0);
      capture_arm("ring wrap", 0);
      for (int i = 0; i < 30; i++) push(1, 0, 32'hFFFF_FFFF);
      for (int i = 0; i < 6; i++) push(1, 0, fails_of(DENSITY_FEW));
      wait_bus_drained();
      capture_stop();
      capture_check(0, 0, 7);
      if (!last_result.wrapped) fail("the ring did not wrap");

      begin_case("ring: words of an earlier capture beyond RING_POS");
      configure(8, 4096, 0);
      capture_arm("short ring", 0);
      for (int i = 0; i < 3; i++) push(1, 0, 32'hFFFF_FFFF);
      wait_bus_drained();
      capture_stop();
      capture_check(0, 0, 7);
      if (last_result.wrapped || last_result.ring_pos != 3) fail("the short capture did not stop at ring word 3");

      begin_case("ring: PRE_DEPTH 1, POST_LIMIT raised to 7");
      configure(1, 2, 0);
      capture_arm("ring of one word", CTRL_TRIG_EN);
      for (int i = 0; i < 16; i++) push(1, i == 5, 32'hFFFF_FFFF);
      capture_check(0, 0, 8);
      if (last_result.causes != CAUSE_FULL) fail("the one-word ring capture did not end full");

      stream_capture("ring: trigger after a wrap", CTRL_TRIG_EN, 10, 24, 0, 100, DENSITY_FEW, 60, 80);

      // R8 at the top of memory, with a held half at the trigger
      begin_case("ring: R8 PRE_DEPTH 4090 and POST_LIMIT 4096, trigger behind a compact record");
      configure(4090, 4096, 0);
      capture_arm("top of memory", CTRL_TRIG_EN);
      for (int i = 0; i < 6; i++) push(1, 0, 32'hFFFF_FFFF);
      push(1, 0, 32'h0000_0100);
      push(1, 1, 32'hFFFF_FFFF);
      for (int i = 0; i < 20; i++) push(1, 0, 32'hFFFF_FFFF);
      capture_check(0, 4088, 4095);
      if (last_result.write_ptr != 4096 || last_result.trig_ptr != 8181)
        fail("the top-of-memory case missed its words");

      begin_case("ring: PRE_DEPTH-only change between captures");
      configure(16, 24, 0);
      capture_arm("before the change", CTRL_TRIG_EN);
      for (int i = 0; i < 16; i++) push(1, i == 10, fails_of(DENSITY_FEW));
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      reg_write(ADDR_PRE_DEPTH, 40);
      capture_arm("after the change", CTRL_TRIG_EN);
      reg_read_burst(ADDR_PRE_DEPTH, 2);
      expect_value("PRE_DEPTH after a PRE_DEPTH-only change", 40, spi_rdata[0]);
      expect_value("POST_LIMIT after a PRE_DEPTH-only change", 46, spi_rdata[1]);
      for (int i = 0; i < 10; i++) push(1, 0, fails_of(DENSITY_FEW));
      push(1, 1, 32'hFFFF_FFFF);
      for (int i = 0; i < 40; i++) push(1, 0, 32'hFFFF_FFFF);
      capture_check(0);
      if (last_result.causes != CAUSE_FULL) fail("the capture after the change did not end full");

      begin_case("ring: arming before the capture has drained");
      configure(8, 4096, 0);
      capture_arm("replaced capture", CTRL_TRIG_EN);
      for (int i = 0; i < 40; i++) push(1, 0, fails_of(DENSITY_FEW));
      wait_bus_drained();
      capture_arm("capture armed while capturing", CTRL_TRIG_EN);
      for (int i = 0; i < 30; i++) push(1, i == 20, fails_of(DENSITY_FEW));
      wait_bus_drained();
      capture_stop();
      capture_check(0, 0, 7);

      // The pending arm takes effect once the stopped capture has drained, so records still in flight at the
      // stop must be written to the old capture's words and never reach the new one
      begin_case("ring: arming during traffic");
      configure(8, 24, 0);
      capture_arm("capture stopped by arming", 0);
      for (int i = 0; i < 1100; i++) push(1, i == 1000, i % 2 == 0 ? fails_of(DENSITY_FEW) : fails_of(DENSITY_WIDE),
                                          i == 100 ? 300 : 0);
      wait_tag(300);
      capture_arm("capture armed during traffic", CTRL_TRIG_EN);
      capture_check(0, 0, 7);
      clear_irq();

      // ring words 512 and up, read back at both ends only
      begin_case("ring: a ring of 600 words filled with full records");
      configure(600, 4096, 0);
      capture_arm("ring of 600 words", 0);
      for (int i = 0; i < 560; i++) push(1, 0, 32'hFFFF_FFFF ^ (32'h1 << (i % 32)));
      wait_bus_drained();
      capture_stop();
      check_sampled_words('{0, 1, 2, 510, 511, 512, 513, 559});
      clear_irq();
    endtask

    // Check some words of a capture and forget the rest. Its vectors come after ARMED and its stop after the
    // last of them, so the arming edge that the ARMED pin gives is the only resolution of its windows.
    task check_sampled_words(input int sampled [$]);
      capture_result r;
      int choice [$];
      wait_frozen();
      cap.end_edge = edge_no;
      foreach (cap.events[i]) choice.push_back(cap.events[i].pref);
      r = model.replay(cap, cap.arm_pref, choice);
      foreach (sampled[k]) begin
        int w = sampled[k];
        bit [127:0] word;
        reg_read_burst(ADDR_MEM + 4 * w, 4);
        word = {spi_rdata[3], spi_rdata[2], spi_rdata[1], spi_rdata[0]};
        checks++;
        if (!r.written[w]) fail($sformatf("bench error: word %0d is not written by the capture", w));
        else if (word != r.image.words[w])
          fail($sformatf("memory word %0d expected %s seen %s", w, hex128(r.image.words[w]), hex128(word)));
      end
      for (int w = 0; w < WORDS; w++) begin
        if (r.written[w]) model.image.known[w] = 0;
      end
      foreach (sampled[k]) begin
        model.image.words[sampled[k]] = r.image.words[sampled[k]];
        model.image.known[sampled[k]] = 1;
      end
      $display("  checked %0d of the %0d ring words written", sampled.size(), r.wrapped ? r.pre : r.ring_pos);
      shadow_irq_status |= IRQ_FREEZE | IRQ_DRAINED;
      cap_open = 0;
      capturing = 0;
    endtask

    // ---------------------------------------------------------------------------------------------
    // Freeze causes, window rule, minimum post region, readout during capture

    task cause_case(input string name, input int limit_offset, input int expected_causes);
      begin_case(name);
      clear_irq();
      set_limit(9, 1);
      configure(16, 40, 0);
      capture_arm(name, CTRL_TRIG_EN | CTRL_FULL_ONLY | CTRL_LIMIT_EN);
      for (int i = 0; i < 10; i++) push(1, 0, 32'h1);
      push(1, 1, 32'h1);
      for (int j = 1; j <= 30; j++) push(1, 0, j == limit_offset ? 32'h201 : 32'h1);
      capture_check(0);
      if (last_result.causes != expected_causes)
        fail($sformatf("causes %03b, the case was built for %03b", 3'(last_result.causes), 3'(expected_causes)));
      set_limit(9, 0);
    endtask

    task window_case(input string name, input bit [31:0] ctrl, input bit [31:0] mask, input int channel,
                     input int address, input bit [31:0] value);
      int tag = 100 + address;
      begin_case(name);
      configure(8, 4096, mask);
      capture_arm(name, ctrl);
      for (int i = 0; i < 1200; i++) push(1, 0, (32'h1 << channel) | (i % 3 == 0 ? 32'h4 : 32'h0), i == 300 ? tag : 0);
      wait_tag(tag);
      reg_write(address, value);
      wait_bus_drained();
      capture_stop();
      capture_check(0);
    endtask

    task run_freeze();
      int tag;
      int zero_reads = 0;
      bit [31:0] saved [12];
      bit [31:0] value;

      // the IRQ pin times FROZEN in the captures below, so each starts with IRQ_STATUS clear
      begin_case("freeze: limit freeze");
      reg_write(ADDR_IRQ_ENABLE, IRQ_FREEZE);
      set_limit(7, 10);
      configure(16, 4096, 0);
      capture_arm("limit freeze", CTRL_TRIG_EN | CTRL_LIMIT_EN);
      for (int i = 0; i < 600; i++) begin
        push(1, i == 20, ($urandom_range(0, 3) == 0 ? 32'h80 : 32'h0) | fails_of(DENSITY_FEW));
      end
      capture_check(1);
      if (last_result.causes != CAUSE_LIMIT) fail("the limit capture did not end by its limit");
      $display("  FREEZE seen %0d edges after the crossing vector", freeze_latency(last_result.limit_edge));
      set_limit(7, 0);

      // A limit of 1 is reached by the first fail, so one vector per channel shows its limit path alone
      begin_case("freeze: each channel's limit freezes the capture on its own");
      for (int c = 0; c < CHANNELS; c++) set_limit(c, 1);
      configure(8, 4096, 0);
      for (int c = 0; c < CHANNELS; c++) begin
        capture_arm($sformatf("limit of channel %0d", c), CTRL_LIMIT_EN);
        push(1, 0, 32'h1 << c);
        wait_edges(16);
        if (pins_last[PIN_FREEZE] !== 1'b1)
          fail($sformatf("channel %0d reached its limit of 1 and FREEZE stayed low", c));
        wait_edges(16);
        forget_capture();
      end
      for (int c = 0; c < CHANNELS; c++) set_limit(c, 0);
      clear_irq();

      // every channel gets a limit, so that each channel's LIMIT_EN, mask and zero-limit terms are seen
      begin_case("freeze: LIMIT_EN 0, a masked channel and a zero limit never freeze");
      for (int c = 0; c < CHANNELS; c++) set_limit(c, 2);
      configure(8, 4096, 0);
      capture_arm("LIMIT_EN 0", 0);
      for (int i = 0; i < 8; i++) push(1, 0, 32'hFFFF_FFFF);
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      configure(8, 4096, 32'hFFFF_FFFF);
      capture_arm("every channel masked", CTRL_LIMIT_EN);
      for (int i = 0; i < 8; i++) push(1, 0, 32'hFFFF_FFFF);
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      for (int c = 0; c < CHANNELS; c++) set_limit(c, 0);
      configure(8, 4096, 0);
      capture_arm("every limit 0", CTRL_LIMIT_EN);
      for (int i = 0; i < 8; i++) push(1, 0, 32'hFFFF_FFFF);
      wait_bus_drained();
      capture_stop();
      capture_check(0);

      begin_case("freeze: full freeze with compact records");
      clear_irq();
      configure(10, 30, 0);
      capture_arm("full freeze, compact", CTRL_TRIG_EN);
      for (int i = 0; i < 200; i++) push(1, i == 50, 32'h4);
      capture_check(0);
      if (last_result.causes != CAUSE_FULL) fail("the compact capture did not end full");
      $display("  FREEZE seen %0d edges after the crossing vector", freeze_latency(last_result.full_edge));

      cause_case("freeze: limit and full in one cycle", 22, CAUSE_LIMIT | CAUSE_FULL);
      cause_case("freeze: limit one vector before the full freeze", 21, CAUSE_LIMIT);
      cause_case("freeze: limit crossing blocked by the full freeze", 23, CAUSE_FULL);

      begin_case("freeze: STOP during traffic");
      clear_irq();
      configure(8, 4096, 0);
      must_read[0] = 1;
      capture_arm("stop during traffic", 0);
      tag = 7;
      for (int i = 0; i < 2000; i++) push(1, i == 100, fails_of(DENSITY_FEW) | 32'h1, i == 1000 ? tag : 0);
      wait_tag(tag);
      capture_stop();
      capture_check(0);
      if (last_result.causes != CAUSE_STOP) fail("the capture did not end by STOP");

      begin_case("freeze: a frozen capture ignores FB_TRIG, limits and STOP");
      wait_bus_drained();
      foreach (saved[k]) saved[k] = last_obs.regs[k];
      for (int i = 0; i < 10; i++) push(1, 1, 32'h1);
      set_limit(0, 1);
      reg_write(ADDR_CTRL, CTRL_LIMIT_EN | CTRL_STOP);
      wait_bus_drained();
      reg_read_burst(ADDR_ID, 12);
      foreach (saved[k]) begin
        if (k != ADDR_CTRL) expect_value($sformatf("register %04h after the freeze", k), saved[k], spi_rdata[k]);
      end
      if (!last_obs.channel_read[0]) fail("bench error: COUNT[0] was not read");
      reg_expect(channel_reg(0, 0), last_obs.channel_words[0][0], "COUNT[0] after the freeze");
      must_read[0] = 0;
      reg_write(ADDR_CTRL, 0);
      reg_write(ADDR_IRQ_ENABLE, 0);
      set_limit(0, 0);

      // the window rule: vectors around a write use the old or the new value
      window_case("freeze: MASK written during traffic", 0, 0, 5, ADDR_MASK, 32'h20);
      set_limit(6, 0);
      window_case("freeze: LIMIT written below the count during traffic", CTRL_LIMIT_EN, 0, 6, channel_reg(6, 1), 50);
      set_limit(6, 20);
      window_case("freeze: LIMIT_EN written during traffic", 0, 0, 6, ADDR_CTRL, CTRL_LIMIT_EN);
      if (last_result.causes != CAUSE_LIMIT) fail("LIMIT_EN written during capture did not freeze");
      window_case("freeze: limit channel unmasked during traffic", CTRL_LIMIT_EN, 32'h40, 6, ADDR_MASK, 0);
      if (last_result.causes != CAUSE_LIMIT) fail("unmasking the limit channel did not freeze");
      set_limit(6, 0);
      reg_write(ADDR_CTRL, 0);

      // R8: minimum post region; words 96 to 110 first hold a known capture
      begin_case("freeze: R8 known words around the post region");
      configure(96, 112, 0);
      capture_arm("known words", CTRL_TRIG_EN);
      for (int i = 0; i < 20; i++) push(1, i == 0, 32'hFFFF_FFFF);
      capture_check(0);

      begin_case("freeze: R8 minimum post region, full records every cycle, trigger behind a compact record");
      configure(100, 102, 0);
      capture_arm("minimum post region, full", CTRL_TRIG_EN);
      for (int i = 0; i < 5; i++) push(1, 0, 32'hFFFF_FFFF);
      push(1, 0, 32'h10);
      push(1, 1, 32'hFFFF_FFFF);
      for (int i = 0; i < 10; i++) push(1, 0, 32'hFFFF_FFFF);
      capture_check(0, 96, 111);
      if (last_result.write_ptr != 106 || last_result.post != 106) fail("the minimum post region was not filled");

      begin_case("freeze: R8 minimum post region, compact records");
      configure(100, 102, 0);
      capture_arm("minimum post region, compact", CTRL_TRIG_EN);
      for (int i = 0; i < 3; i++) push(1, 0, 32'h20);
      push(1, 1, 32'h20);
      for (int i = 0; i < 20; i++) push(1, 0, 32'h20);
      capture_check(0, 96, 111);
      if (last_result.causes != CAUSE_FULL) fail("the compact minimum post region did not end full");

      begin_case("freeze: R8 minimum post region, compact records, trigger behind a compact record");
      configure(100, 102, 0);
      capture_arm("minimum post region, compact, held half", CTRL_TRIG_EN);
      for (int i = 0; i < 2; i++) push(1, 0, 32'h20);
      push(1, 1, 32'h20);
      for (int i = 0; i < 20; i++) push(1, 0, 32'h20);
      capture_check(0, 96, 111);
      if (last_result.trig_ptr != 201) fail("the trigger record did not start in an upper half");
      clear_irq();

      // Reads whose FCLK side falls before, in or after the drain of a limit freeze. The first full record and
      // 19 compact records fill 10.5 words, so the crossing record completes stream word 10 (ring word 2) in its
      // upper half, and a read of its lane 2 must give 0 before DRAINED and the new record after it.
      begin_case("freeze: memory read while capturing, draining or stopped");
      set_limit(9, 1);
      for (int offset = -8; offset <= 4; offset++) begin
        real start;
        bit [31:0] lane_two;
        bit [31:0] lane_three;
        bit [127:0] word;
        string outcome;
        configure(8, 4096, 0);
        capture_arm($sformatf("read around the freeze, offset %0d", offset), CTRL_LIMIT_EN);
        for (int i = 0; i < 20; i++) push(1, 0, 32'h2);
        wait_bus_drained();
        @(fclk_rose);
        push_idle(194 + offset);
        push(1, 0, 32'h200);
        start = edge_time(edge_no) + 100.0 + $urandom_range(0, 99) / 10.0;
        spi_start_at = start;
        reg_read_burst(ADDR_MEM + 4 * 2 + 2, 2);
        lane_two = spi_rdata[0];
        lane_three = spi_rdata[1];
        mem_err_either = 1;
        capture_check(0);
        if (last_result.owner[2][1] != 2 * (last_result.records.size() - 1))
          fail("bench error: the crossing record is not in the upper half of ring word 2");
        word = last_result.image.words[2];
        expect_value("memory word 2 lane 3 read after the drain", word[127:96], lane_three);
        outcome = lane_two == 0 ? "refused" : "read";
        $display("  offset %0d: lane 2 %s", offset, outcome);
        if (lane_two == 0) begin
          zero_reads++;
          expect_value("ERR_MEM_READ after a read that returned 0", 1, {31'h0, last_obs.regs[ADDR_STATUS][9]});
        end else begin
          expect_value("memory word 2 lane 2 read around the freeze", word[95:64], lane_two);
          expect_value("ERR_MEM_READ after a read that returned data", 0, {31'h0, last_obs.regs[ADDR_STATUS][9]});
        end
      end
      $display("  %0d of 13 reads were refused before the drain ended", zero_reads);
      set_limit(9, 0);
      clear_irq();
    endtask

    // ---------------------------------------------------------------------------------------------
    // R2: sparse single-channel fails over more than 65,536 cycles

    task run_long();
      int order [$];
      bit [127:0] words [$];
      decoded_t found [$];
      int errors;
      string message;
      int restored;
      int low = 0;
      int high = 0;

      begin_case("long: R2 sparse single-channel fails over 67,000 cycles, ring wrapped, then a mixed stream");
      configure(40, 52, 0);
      capture_arm("R2 sparse fails", CTRL_TRIG_EN);
      for (int i = 0; i < 67000; i++) begin
        bit [31:0] fails = 0;
        if (i % 173 == 0) fails = i % 519 == 0 ? 32'h0000_0801 : 32'h0000_0800;
        push(1, 0, fails);
      end
      for (int i = 0; i < 30; i++) begin
        push($urandom_range(0, 3) != 0, 0, fails_of($urandom_range(DENSITY_SINGLE, DENSITY_ALL)));
      end
      push(1, 1, 32'h800);
      for (int i = 0; i < 200; i++) push(1, 0, fails_of($urandom_range(DENSITY_SINGLE, DENSITY_ALL)));
      capture_check(0);

      // decode the words alone and see that the case reached what it is for
      botley_model::retained_words(last_result.pre, last_result.ring_pos, last_result.wrapped, last_result.triggered,
                                   last_result.write_ptr, order);
      foreach (order[k]) words.push_back(last_obs.words[order[k]]);
      botley_model::decode(words, found, errors, message, restored);
      foreach (found[k]) begin
        if (found[k].stamp[39:16] == 0) low++;
        if (found[k].stamp[39:16] == 1) high++;
      end
      $display("  decoded %0d records, %0d before and %0d after stamp 65,536, %0d completed from a later full record",
               found.size(), low, high, restored);
      if (!last_result.wrapped || restored == 0 || low == 0 || high == 0)
        fail("the R2 case did not leave compact records whose stamp bits 39:16 come from a later full record");
      clear_irq();

      // S4: the fails start just before stamp 65,536, so the ring of 32 words ends up holding only compact records
      // with stamp bits 39:16 of 1, which only the trigger record's previous-record field gives back
      begin_case("long: S4 PRE_DEPTH 32, one channel failing in every vector, trigger after about 100 compact records");
      configure(32, 40, 0);
      capture_arm("S4 short ring", CTRL_TRIG_EN);
      wait_edges(65496);
      for (int i = 0; i < 140; i++) push(1, 0, 32'h0020_0000);
      push(1, 1, 32'h0020_0000);
      for (int i = 0; i < 30; i++) push(1, 0, 32'h0020_0000);
      capture_check(0);
      check_s4();
    endtask

    // Decode the S4 capture from its words alone. Every compact record ahead of the trigger record must take
    // its stamp bits 39:16 from a full record that follows it.
    task check_s4();
      int order [$];
      bit [127:0] words [$];
      decoded_t found [$];
      record_t expected [$];
      int errors;
      string message;
      int restored;
      int ahead = 0;

      botley_model::retained_words(last_result.pre, last_result.ring_pos, last_result.wrapped, last_result.triggered,
                                   last_result.write_ptr, order);
      foreach (order[k]) words.push_back(last_obs.words[order[k]]);
      botley_model::decode(words, found, errors, message, restored);
      botley_model::expected_records(last_result, expected);
      while (ahead < found.size() && !found[ahead].full) ahead++;
      checks++;
      if (errors != 0) fail($sformatf("S4: decode errors, first: %s", message));
      if (found.size() != expected.size())
        fail($sformatf("S4: %0d records decoded, the model has %0d", found.size(), expected.size()));
      if (!last_result.wrapped || ahead == found.size() || !expected[ahead].trigger || ahead < 60)
        fail($sformatf("S4: the ring does not hold compact records only (%0d ahead of the first full record)", ahead));
      for (int k = 0; k < ahead && k < expected.size(); k++) begin
        if (!found[k].hi_known || found[k].stamp != expected[k].stamp || found[k].stamp[39:16] != 24'h1)
          fail($sformatf("S4: record %0d has stamp %010h (restored %0b), the model has %010h", k, found[k].stamp,
                         found[k].hi_known, expected[k].stamp));
      end
      if (ahead > 0)
        $display("  S4: %0d compact records ahead of the trigger record, %0d stamps restored, %010h to %010h", ahead,
                 restored, found[0].stamp, found[ahead - 1].stamp);
      clear_irq();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Resets

    // A read word must be one of the values its request time allows. The FCLK side holds the data it read
    // in an FCLK-domain register until the SCK side loads it, so RST_N between the request and the load
    // clears it and the word reads 0.
    function void check_read_word(input string name, input bit [31:0] seen, input bit [31:0] old_value,
                                  input bit [31:0] new_value, input real request_lo, input real request_hi,
                                  input real load, input bit ready, input real fall, input real rise);
      bit allow_old = 0;
      bit allow_zero = 0;
      bit allow_new = 0;
      checks++;
      if (!ready) begin
        allow_zero = 1;
      end else if (load < fall) begin
        allow_old = 1;
      end else begin
        if (request_lo + 2 * period < fall) allow_old = 1;
        if (request_lo < rise + 4 * period) allow_zero = 1;
        if (request_hi >= rise + 2 * period) allow_new = 1;
      end
      if (!(allow_old && seen == old_value) && !(allow_zero && seen == 0) && !(allow_new && seen == new_value))
        fail($sformatf({"%s read %08h, allowed%s%s%s (request %0.1f to %0.1f ns, load %0.1f ns, ",
                        "RST_N low %0.1f to %0.1f ns)"},
                       name, seen, allow_old ? $sformatf(" %08h", old_value) : "", allow_zero ? " 00000000" : "",
                       allow_new ? $sformatf(" %08h", new_value) : "", request_lo, request_hi, load, fall, rise));
    endfunction

    task wait_reset_done(input real since);
      while (!(last_rst_rise > since && RST_N === 1'b1)) @(fclk_rose);
    endtask

    task next_start(output real start);
      @(fclk_rose);
      start = $realtime + 100.0 + $urandom_range(0, 99) / 10.0;
      if (start < last_cs_rise + 80.0) start = last_cs_rise + 80.0 + $urandom_range(0, 99) / 10.0;
    endtask

    task run_resets();
      bit [31:0] value;
      real start;
      int ready_zero = 0;
      int tag = 11;

      begin_case("resets: RST_N alone at minimum length, access in the first allowed cycle");
      reg_write(ADDR_MASK, 32'h1234_5678);
      reset_pulse(4);
      spi_start_at = earliest_access();
      reg_expect(ADDR_MASK, 0, "MASK in the first access after RST_N");
      reset_pulse(4);
      spi_start_at = earliest_access();
      reg_write(ADDR_MASK, 32'h0000_CAFE);
      reg_expect(ADDR_MASK, 32'h0000_CAFE, "MASK written in the first access after RST_N");

      begin_case("resets: SPI_CS_N alone at minimum length");
      spi_start_at = last_cs_rise + 80.0;
      reg_write(ADDR_MASK, 32'h1111);
      spi_start_at = last_cs_rise + 80.0;
      reg_write(ADDR_MASK, 32'h2222);
      spi_start_at = last_cs_rise + 80.0;
      reg_expect(ADDR_MASK, 32'h2222, "MASK after back-to-back writes");
      spi_stop_bits = 13;
      spi_wdata = '{32'h9999};
      spi_transfer(8'h02, ADDR_MASK, 1);
      spi_start_at = last_cs_rise + 80.0;
      reg_expect(ADDR_MASK, 32'h2222, "MASK after a transaction cut in its address");
      spi_stop_bits = 40;
      spi_transfer(8'h03, ADDR_MASK, 1);
      spi_start_at = last_cs_rise + 80.0;
      reg_write(ADDR_MASK, 32'h3333);
      spi_start_at = last_cs_rise + 80.0;
      reg_expect(ADDR_MASK, 32'h3333, "MASK after a read cut in its data");

      begin_case("resets: RST_N and SPI_CS_N at minimum length together");
      reg_write(ADDR_MASK, 32'h4444);
      reset_pulse(4);
      if (last_rst_fall > last_cs_rise + 80.0) fail("bench error: the resets did not overlap");
      spi_start_at = earliest_access();
      reg_expect(ADDR_MASK, 0, "MASK after both resets");
      spi_start_at = last_cs_rise + 80.0;
      reg_expect(ADDR_ID, 32'h424C_5910 | entries, "ID after both resets");

      begin_case("resets: RST_N in mid-traffic");
      configure(8, 4096, 0);
      reg_write(ADDR_IRQ_ENABLE, 32'hF);
      capture_arm("cut by RST_N", CTRL_TRIG_EN);
      for (int i = 0; i < 400; i++) begin
        push(1, i == 285, fails_of($urandom_range(DENSITY_FEW, DENSITY_WIDE)), i == 300 ? tag : 0);
      end
      wait_tag(tag);
      reset_pulse(4);
      wait_edges(3);
      expect_value("pins after RST_N in mid-traffic {TRIGGERED, ARMED, IRQ, FREEZE}", 0, pins_last);
      wait_bus_drained();
      capture_check(0);
      reg_read_burst(ADDR_ID, 12);
      expect_value("STATUS after RST_N in mid-traffic", 32'h8, spi_rdata[ADDR_STATUS]);
      expect_value("IRQ_STATUS after RST_N in mid-traffic", 0, spi_rdata[ADDR_IRQ_STATUS]);
      expect_value("IRQ_ENABLE after RST_N in mid-traffic", 0, spi_rdata[ADDR_IRQ_ENABLE]);
      expect_value("PRE_DEPTH after RST_N in mid-traffic", 1024, spi_rdata[ADDR_PRE_DEPTH]);
      expect_value("TRIG_PTR after RST_N in mid-traffic", 0, spi_rdata[ADDR_TRIG_PTR]);
      expect_value("RING_POS after RST_N in mid-traffic", 0, spi_rdata[ADDR_RING_POS]);
      expect_value("CYCLE_LO after RST_N in mid-traffic", 0, spi_rdata[ADDR_CYCLE_LO]);
      reg_read_burst(ADDR_CHANNEL, 16);
      foreach (spi_rdata[k]) expect_value($sformatf("channel register %04h after RST_N", ADDR_CHANNEL + k), 0,
                                          spi_rdata[k]);
      stream_capture("resets: a capture after RST_N", CTRL_TRIG_EN, 32, 4096, 0, 200, DENSITY_FEW, 50, 150);

      // Every vector gives a full record, so a word is being written when RST_N falls 2 ns after an edge. Only
      // the rows of the last few words may change, and the ring words written long before must stay.
      begin_case("resets: RST_N while a word is written at every edge");
      configure(8, 4096, 0);
      capture_arm("cut by RST_N during writes", CTRL_TRIG_EN);
      for (int i = 0; i < 300; i++) begin
        push(1, i == 150, fails_of(DENSITY_WIDE), i == 250 ? tag + 1 : 0);
      end
      wait_tag(tag + 1);
      reset_pulse(4);
      wait_bus_drained();
      capture_check(0);

      begin_case("resets: SPI_CS_N in mid-traffic");
      configure(8, 24, 0);
      capture_arm("SPI_CS_N cut during capture", CTRL_TRIG_EN);
      for (int i = 0; i < 1500; i++) push(1, i == 1400, fails_of(DENSITY_SINGLE));
      spi_stop_bits = 24 + 20;
      spi_wdata = '{32'hFFFF_FFFF};
      spi_transfer(8'h02, ADDR_MASK, 1);
      // the fetch is requested once the address is in, so the cut read still sets ERR_MEM_READ
      spi_stop_bits = 32 + 9;
      spi_transfer(8'h03, ADDR_MEM, 4);
      mem_err_expected = 1;
      spi_start_at = last_cs_rise + 80.0;
      reg_expect(ADDR_MASK, 0, "MASK after a cut write during capture");
      wait_bus_drained();
      capture_stop();
      capture_check(0);
      clear_irq();

      // R7: RST_N at minimum length in each FCLK cycle around the word of a write
      begin_case("resets: R7 RST_N in each FCLK cycle of an SPI write");
      for (int k = -12; k <= 14; k++) begin
        bit [31:0] written = 220 + k;
        bit ready;
        real done;
        bit [31:0] seen;
        next_start(start);
        fork
          reset_pulse_at(start + SCK_HALF + 2 * SCK_HALF * 55 + k * period);
        join_none
        spi_wdata = '{written};
        spi_start_at = start;
        spi_transfer(8'h02, ADDR_PRE_DEPTH, 1);
        ready = spi_status[5];
        done = spi_word_done[0];
        wait_reset_done(start);
        spi_start_at = earliest_access();
        reg_read(ADDR_PRE_DEPTH, seen);
        checks++;
        if (!ready && seen != 1024) fail($sformatf("cycle %0d: write with status not READY was performed", k));
        if (ready && done >= last_rst_rise + 4 * period && seen != written)
          fail($sformatf("cycle %0d: write completed %0.1f ns after RST_N rose was not performed (read %0d)", k,
                         done - last_rst_rise, seen));
        if (ready && done < last_rst_rise + 2 * period && seen != 1024)
          fail($sformatf("cycle %0d: write completed %0.1f ns from RST_N rising reads %0d, expected the reset value",
                         k, done - last_rst_rise, seen));
        if (seen != 1024 && seen != written) fail($sformatf("cycle %0d: PRE_DEPTH reads %0d", k, seen));
        if (seen != 1024) reg_write(ADDR_PRE_DEPTH, 1024);
      end

      // R7: RST_N around the fetch of each word of a read
      begin_case("resets: R7 RST_N in each FCLK cycle of an SPI read");
      for (int part = 0; part < 2; part++) begin
        for (int k = -8; k <= 14; k++) begin
          bit [31:0] first_value = 300 + k + 40 * part;
          bit [31:0] second_value = 600 + k;
          real first_request;
          real second_request;
          bit ready;
          next_start(start);
          reg_write_burst(ADDR_PRE_DEPTH, '{first_value, second_value});
          next_start(start);
          first_request = start + SCK_HALF + 2 * SCK_HALF * 23;
          second_request = start + 2 * SCK_HALF * 32;
          fork
            reset_pulse_at((part == 0 ? first_request : second_request) + k * period);
          join_none
          spi_start_at = start;
          spi_transfer(8'h03, ADDR_PRE_DEPTH, 2);
          ready = spi_status[5];
          wait_reset_done(start);
          check_read_word($sformatf("part %0d cycle %0d word 0", part, k), spi_rdata[0], first_value, 1024,
                          first_request, first_request, second_request, ready, last_rst_fall, last_rst_rise);
          check_read_word($sformatf("part %0d cycle %0d word 1", part, k), spi_rdata[1], second_value, 4096,
                          second_request - 2 * SCK_HALF, second_request + 2 * SCK_HALF, second_request + 64 * SCK_HALF,
                          ready, last_rst_fall, last_rst_rise);
          spi_start_at = earliest_access();
          reg_expect(ADDR_ID, 32'h424C_5910 | entries, "ID in the first access after RST_N");
        end
      end

      // R7: RST_N during the opcode; the status byte decides whether the word is performed
      begin_case("resets: R7 RST_N during the opcode");
      for (int k = -4; k <= 64; k += 4) begin
        bit [31:0] written = 400 + k;
        bit ready;
        bit [31:0] seen;
        next_start(start);
        fork
          reset_pulse_at(start + k * period);
        join_none
        spi_wdata = '{written};
        spi_start_at = start;
        spi_transfer(8'h02, ADDR_PRE_DEPTH, 1);
        ready = spi_status[5];
        if (!ready) ready_zero++;
        wait_reset_done(start);
        spi_start_at = earliest_access();
        reg_read(ADDR_PRE_DEPTH, seen);
        expect_value($sformatf("PRE_DEPTH after RST_N at opcode cycle %0d, status %02h", k, spi_status),
                     ready ? written : 1024, seen);
        if (seen != 1024) reg_write(ADDR_PRE_DEPTH, 1024);
      end
      for (int k = -4; k <= 64; k += 12) begin
        bit ready;
        reg_write(ADDR_PRE_DEPTH, 500);
        next_start(start);
        fork
          reset_pulse_at(start + k * period);
        join_none
        spi_start_at = start;
        spi_transfer(8'h03, ADDR_PRE_DEPTH, 1);
        ready = spi_status[5];
        if (!ready) ready_zero++;
        wait_reset_done(start);
        expect_value($sformatf("PRE_DEPTH read across RST_N at opcode cycle %0d", k), ready ? 1024 : 0, spi_rdata[0]);
      end
      $display("  status byte not READY in %0d of 24 transactions", ready_zero);

      // R7 case B: a transaction that starts in reset is never performed
      begin_case("resets: R7 transaction begun in reset");
      @(fclk_rose);
      #(2.0);
      reset_asserted();
      start = $realtime + 100.0;
      if (start < last_cs_rise + 80.0) start = last_cs_rise + 80.0;
      fork
        begin
          #(start + 300.0 - $realtime);
          @(fclk_rose);
          #(2.0);
          reset_released();
        end
      join_none
      spi_wdata = '{32'd77};
      spi_start_at = start;
      spi_transfer(8'h02, ADDR_PRE_DEPTH, 1);
      expect_value("status byte of a transaction begun in reset", 8'h42, spi_status);
      reg_expect(ADDR_PRE_DEPTH, 1024, "PRE_DEPTH after a write begun in reset");

      // R7 case A: an arming performed before RST_N is not replayed after it
      begin_case("resets: R7 arming write followed by RST_N with SPI_CS_N low");
      next_start(start);
      fork
        reset_pulse_at(start + SCK_HALF + 2 * SCK_HALF * 55 + 300.0);
      join_none
      spi_wdata = '{CTRL_ARM | CTRL_TRIG_EN, 32'h0};
      spi_start_at = start;
      spi_transfer(8'h02, ADDR_CTRL, 2);
      wait_reset_done(start);
      wait_edges(100);
      expect_value("ARMED after RST_N behind an arming write", 0, {31'h0, pins_last[PIN_ARMED]});
      reg_read_burst(ADDR_CTRL, 2);
      expect_value("CTRL after RST_N behind an arming write", 0, spi_rdata[0]);
      expect_value("STATUS after RST_N behind an arming write", 32'h8, spi_rdata[1]);
      stream_capture("resets: a capture after the R7 cases", CTRL_TRIG_EN, 16, 40, 0, 100, DENSITY_SINGLE, 30, 50);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Random captures

    task run_random();
      for (int n = 0; n < 6; n++) begin
        int pre = $urandom_range(1, 16);
        int post = $urandom_range(0, 1) ? pre : pre + $urandom_range(6, 24);
        bit [31:0] ctrl = 0;
        bit [31:0] mask = 0;
        int count = $urandom_range(200, 600);
        int trigger_at = $urandom_range(0, count);
        int extra = $urandom_range(0, 2);
        int tag = 1000 + n;
        int limit_channel = $urandom_range(0, 31);
        string name;

        if ($urandom_range(0, 9) < 8) ctrl |= CTRL_TRIG_EN;
        if ($urandom_range(0, 3) == 0) ctrl |= CTRL_FULL_ONLY;
        if ($urandom_range(0, 4) < 2) ctrl |= CTRL_LIMIT_EN;
        if ($urandom_range(0, 1)) begin
          for (int c = 0; c < CHANNELS; c++) mask[c] = $urandom_range(0, 6) == 0;
        end
        name = $sformatf("random: capture %0d, PRE_DEPTH %0d, POST_LIMIT %0d, CTRL %02h, MASK %08h", n, pre, post, ctrl,
                         mask);
        begin_case(name);
        reg_write(ADDR_IRQ_ENABLE, n % 3 == 0 ? IRQ_FREEZE : n % 3 == 1 ? IRQ_DRAINED : IRQ_FREEZE | IRQ_DRAINED);
        set_limit(limit_channel, $urandom_range(1, 80));
        configure(pre, post, mask);
        capture_arm(name, ctrl);
        for (int segment = 0; segment * 100 < count; segment++) begin
          int density = $urandom_range(DENSITY_NONE, DENSITY_ALL);
          int fail_pct = $urandom_range(5, 100);
          for (int i = segment * 100; i < count && i < segment * 100 + 100; i++) begin
            bit fails = $urandom_range(1, 100) <= fail_pct;
            push(i == trigger_at || $urandom_range(0, 6) != 0, i == trigger_at, fails ? fails_of(density) : 32'h0,
                 i == count / 2 ? tag : 0);
          end
        end
        wait_tag(tag);
        if (extra == 1) reg_write(ADDR_MASK, mask ^ (32'h1 << $urandom_range(0, 31)));
        if (extra == 2) capture_stop();
        wait_bus_drained();
        if (extra != 2) capture_stop();
        capture_check(0);
        set_limit(limit_channel, 0);
        reg_write(ADDR_MASK, 0);
        clear_irq();
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Test modes

    // one vector held for a whole rotation, so that exactly one capture pulse samples it
    function void push_rotation(input bit valid, input bit trig, input bit [31:0] data, input int tag);
      for (int k = 0; k < 4; k++) push(valid, trig, data, k == 0 ? tag : 0);
    endfunction

    // the capture pulse within the rotation that holds a tagged vector, and its address on the bus
    function int pulse_of(input int tag);
      for (int e = tag_edge[tag]; e < tag_edge[tag] + 4; e++) begin
        if (rotation_edge(e) == 1) return e;
      end
      return NEVER;
    endfunction

    function string miso_changes(input int from);
      string text = "";
      foreach (change_edge[k]) begin
        if (change_pin[k] == PIN_MISO && change_edge[k] >= from)
          text = {text, $sformatf(" %0d (%s)", change_edge[k], schedule_name(schedule_at(change_edge[k])))};
      end
      return text;
    endfunction

    task expect_change(input string what, input int pin, input bit level, input int from, input int expected);
      int seen = output_change(pin, level, from);
      checks++;
      if (seen != expected)
        fail($sformatf("%s at FCLK edge %0d, expected edge %0d", what, seen == NEVER ? -1 : seen, expected));
    endtask

    task run_test_modes();
      bit [127:0] saved_words [WORDS];
      bit saved_known [WORDS];
      bit [23:0] first_address;
      int start;
      int trigger_pulse;
      int crossing_pulse;
      int mode_edge;
      int compared = 0;

      // a functional capture whose words the test-mode capture must leave alone
      stream_capture("test modes: functional capture before test mode", CTRL_TRIG_EN, 8, 24, 0, 60, DENSITY_FEW, 80,
                     30);
      saved_words = model.image.words;
      saved_known = model.image.known;

      // Arm in functional mode. A test-mode SPI transaction starts with RST_N and reads not READY, so it
      // cannot arm.
      begin_case("test modes: capture mode, one vector per rotation, limit freeze");
      set_limit(5, 3);
      reg_write(ADDR_IRQ_ENABLE, IRQ_TRIGGER);
      clear_irq();
      reg_write(ADDR_CTRL, CTRL_ARM | CTRL_TRIG_EN | CTRL_LIMIT_EN);
      start = edge_no;
      while (!pins_last[PIN_ARMED]) begin
        @(fclk_rose);
        if (edge_no - start > 100) begin
          fail("ARMED did not rise after arming");
          return;
        end
      end
      wait_edges(8);
      outputs_live = 0;
      fork
        watch_test_outputs();
      join_none
      @(fclk_rose);
      #(2.0);
      TEST_MODE = 1;
      -> pins_changed;
      mode_edge = edge_no;
      schedule_from(mode_edge + 1, SCHEDULE_ANY);
      watch_outputs = 1;
      wait_edges(8);

      // one vector per rotation
      first_address = next_addr;
      push_rotation(1, 0, 32'h20, 31);
      push_rotation(1, 1, 32'h0, 32);
      push_rotation(1, 0, 32'h20, 33);
      push_rotation(1, 0, 32'h20, 34);
      for (int i = 0; i < 3; i++) push_rotation(1, 0, 32'h21, 0);
      wait_tag(34);
      wait_edges(120);

      // the rotation from the first output change, then every change on its common edge
      if (change_edge.size() == 0) begin
        fail("no output changed in capture mode");
        return;
      end
      rotation_phase = change_edge[0] % 4;
      schedule_from(mode_edge + 8, SCHEDULE_CAPTURE);
      foreach (change_edge[k]) begin
        checks++;
        if (change_edge[k] >= mode_edge + 8 && rotation_edge(change_edge[k]) != 1)
          fail($sformatf("output %0d changed at FCLK edge %0d, off the common edge %0d mod 4", change_pin[k],
                         change_edge[k], rotation_phase));
      end
      trigger_pulse = pulse_of(32);
      crossing_pulse = pulse_of(34);
      first_address += pulse_of(31) - tag_edge[31];
      $display("  capture pulses on FCLK edges %0d mod 4, trigger sampled at edge %0d, limit crossing at edge %0d",
               rotation_phase, trigger_pulse, crossing_pulse);

      // the functional latencies, counted in capture pulses
      expect_change("TRIGGERED rose", PIN_TRIGGERED, 1, mode_edge, trigger_pulse + 3 * 4);
      expect_change("IRQ rose on the trigger", PIN_IRQ, 1, mode_edge, trigger_pulse + 4 * 4);
      expect_change("FREEZE rose", PIN_FREEZE, 1, mode_edge, crossing_pulse + 4 * 4);
      expect_change("ARMED fell", PIN_ARMED, 0, mode_edge, crossing_pulse + 4 * 4);

      // The capture is read back in functional mode. The SRAMs were disabled, so the memory still holds the
      // functional capture's words.
      begin_case("test modes: the capture-mode capture read in functional mode");
      watch_outputs = 0;
      @(fclk_rose);
      #(2.0);
      TEST_MODE = 0;
      -> pins_changed;
      schedule_from(edge_no + 1, SCHEDULE_FUNC);
      wait_edges(8);
      outputs_live = 1;
      spi_start_at = last_cs_rise + 80.0;
      reg_read_burst(ADDR_STATUS, 7);
      expect_value("STATUS after the capture-mode capture", 32'h000A_001E, spi_rdata[0]);
      expect_value("IRQ_STATUS after the capture-mode capture", IRQ_FREEZE | IRQ_TRIGGER | IRQ_DRAINED, spi_rdata[1]);
      expect_value("TRIG_PTR after the capture-mode capture", 32'h8000_0010, spi_rdata[5]);
      expect_value("RING_POS after the capture-mode capture", 1, spi_rdata[6]);
      reg_read_burst(channel_reg(5, 0), 3);
      expect_value("COUNT[5] after the capture-mode capture", 3, spi_rdata[0]);
      expect_value("FIRST_ADDR[5][0] after the capture-mode capture", 32'h8000_0000 | first_address, spi_rdata[2]);
      for (int w = 0; w < 32; w++) begin
        bit [127:0] word;
        if (!saved_known[w]) continue;
        reg_read_burst(ADDR_MEM + 4 * w, 4);
        word = {spi_rdata[3], spi_rdata[2], spi_rdata[1], spi_rdata[0]};
        compared++;
        checks++;
        if (word != saved_words[w])
          fail($sformatf("memory word %0d changed in test mode: %s, before %s", w, hex128(word),
                         hex128(saved_words[w])));
      end
      $display("  %0d memory words as before test mode", compared);
      if (compared < 10 || !saved_known[0] || !saved_known[8] || !saved_known[9])
        fail("bench error: the words that the capture-mode capture addressed were not known");

      // RST_N starts the SPI target on chain 3's clock
      begin_case("test modes: RST_N and SPI in capture mode");
      outputs_live = 0;
      @(fclk_rose);
      #(2.0);
      TEST_MODE = 1;
      -> pins_changed;
      schedule_from(edge_no + 1, SCHEDULE_ANY);
      wait_edges(8);
      watch_outputs = 1;
      test_spi(8'h03, 16'hFFFF, 2, 1);
      $display("  status byte %02h, words %08h %08h", spi_status, spi_rdata[0], spi_rdata[1]);

      // One transaction runs from capture through shift and back. Only the timing of SPI_MISO is judged,
      // because in the netlist chain 3 shifts the SPI target's flip-flops.
      begin_case("test modes: SCAN_EN rising and falling, with a rest after each change");
      push_idle(600);
      start = edge_no;
      test_spi(8'h03, 16'hFFFF, 2, 0, 4);
      checks++;
      if (changes_between(PIN_MISO, start, edge_no) < 4)
        fail("SPI_MISO changed fewer than four times around the SCAN_EN changes");
      $display("  SPI_MISO changed on FCLK edges %s", miso_changes(start));
      wait_bus_drained();
      watch_outputs = 0;

      // RST_N in shift mode, first while the chains shift. In the netlist they shift what the bus brings, so
      // after the release only the edges are judged: nothing changes in the two rests, and each output changes
      // only with its chain. Then an SPI transaction that leaves shift mode before any shift, whose status bit 6
      // times the rests after RST_N.
      begin_case("test modes: RST_N in shift mode");
      push_idle(400);

      // Restart the SPI target, so that SPI_MISO holds status bit 6 through the rest after SCAN_EN rises
      @(fclk_rose);
      #(2.0);
      reset_asserted();
      #(4 * period);
      reset_released();
      start = edge_no + 1;
      while (edge_no < start + 8) @(fclk_rose);
      #(2.0);
      SCAN_EN = 1;
      -> pins_changed;
      while (edge_no < start + 13) @(fclk_rose);
      #(2.0);
      checks++;
      if (out_miso !== 1'b1) fail("SPI_MISO was not high for status bit 6 in the rest before RST_N in shift mode");

      // RST_N in the rest, then the two rests and the shift
      reset_asserted();
      #(1.0);
      checks++;
      if ({out_triggered, out_armed, out_irq, out_freeze, out_miso} !== 5'b00000)
        fail($sformatf("outputs {TRIGGERED, ARMED, IRQ, FREEZE, SPI_MISO} %b 1 ns after RST_N fell in shift mode",
                       {out_triggered, out_armed, out_irq, out_freeze, out_miso}));
      #(4 * period - 1.0);
      reset_released();
      start = edge_no + 1;
      rotation_phase = start % 4;
      schedule_from(start, SCHEDULE_REST);
      schedule_from(start + 4, SCHEDULE_REST);
      schedule_from(start + 8, SCHEDULE_SHIFT);
      watch_outputs = 1;
      wait_edges(40);
      $display("  RST_N rose before FCLK edge %0d, SPI_MISO changed on FCLK edges %s", start, miso_changes(start));
      test_spi(8'h03, 16'hFFFF, 1, 1, 0, 1);
      $display("  status byte %02h, word %08h", spi_status, spi_rdata[0]);
      watch_outputs = 0;
      wait_bus_drained();

      // back to functional mode; the shift left the flip-flops unknown in the netlist
      begin_case("test modes: functional mode after test mode");
      @(fclk_rose);
      #(2.0);
      TEST_MODE = 0;
      -> pins_changed;
      schedule_from(edge_no + 1, SCHEDULE_FUNC);
      reset_pulse(4);
      spi_start_at = earliest_access();
      reg_read_burst(ADDR_ID, 4);
      expect_value("ID after test mode", 32'h424C_5910 | entries, spi_rdata[0]);
      expect_value("STATUS after test mode", 32'h8, spi_rdata[2]);
      outputs_live = 1;
      stream_capture("test modes: functional capture after test mode", CTRL_TRIG_EN, 8, 24, 0, 60, DENSITY_FEW, 80, 30);
    endtask

    task main();
      bit [31:0] value;

      $display("[0.0 ns] run %s, FCLK period %0.2f ns", test_name, period);

      // both resets at their minimum length together, from whatever state the chip starts in
      // RST_N falls before the first FCLK edge and SPI_CS_N is high from time 0, each for its minimum
      // length, from whatever state the chip starts in; the first access starts as soon as both allow
      begin_case("start: RST_N and SPI_CS_N at minimum length together");
      #(1.0);
      reset_asserted();
      #(4 * period);
      reset_released();
      spi_start_at = earliest_access();
      reg_read(ADDR_ID, value);
      entries = int'(value[3:0]);
      model.entries = entries;
      expect_value("ID", 32'h424C_5910 | entries, value);
      if (entries < 1 || entries > 2) fail($sformatf("FIRST_FAIL_ENTRIES %0d outside 1 to 2", entries));
      outputs_live = 1;
      expect_value("pins after reset {TRIGGERED, ARMED, IRQ, FREEZE}", 0, pins_last);

      case (test_name)
        "workload": run_workload();
        "registers": run_registers();
        "records": run_records();
        "ring": run_ring();
        "freeze": run_freeze();
        "long": run_long();
        "resets": run_resets();
        "random": run_random();
        "test_modes": run_test_modes();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      case_name = "end";
      if (failures == 0) begin
        $display("[%0.1f ns] %0d checks passed over %0d FCLK cycles", $realtime, checks, edge_no);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d failures", failures);
        $fatal(1, "%0d checks failed", failures);
      end
      $finish;
    endtask

  endclass

endpackage
