// Botley testbench host

`timescale 1ns / 1ps

package botley_host_pkg;
  import botley_model_pkg::*;

  class botley_host;
    localparam real SCK_HALF = 40.0;
    localparam int MAX_COMBINATIONS = 1024;

    localparam int DENSITY_NONE = 0;
    localparam int DENSITY_SINGLE = 1;
    localparam int DENSITY_FEW = 2;
    localparam int DENSITY_WIDE = 3;
    localparam int DENSITY_ALL = 4;

    typedef struct packed {
      vector_t v;
      int tag;
    } bus_item_t;

    // inputs, which the top module copies onto the pins at each pins_changed
    logic FCLK = 0;
    logic [31:0] FB_DATA = 0;
    logic FB_VALID = 0;
    logic [23:0] FB_ADDR = 0;
    logic FB_TRIG = 0;
    logic RST_N = 1;
    logic SCK = 0;
    logic SPI_CS_N = 1;
    logic SPI_MOSI = 0;
    logic TEST_MODE = 0;
    logic SCAN_EN = 0;
    event pins_changed;
    event fclk_rose;

    // outputs, which the top module copies in whenever they change
    logic out_miso = 0;
    logic out_freeze = 0;
    logic out_irq = 0;
    logic out_armed = 0;
    logic out_triggered = 0;

    bench_history history;
    botley_model model;

    // run control
    real period = 10.0;
    real first_edge_time = 5.0;
    int edge_no = 0;
    string test_name = "";
    string case_name = "start";
    bit keep_going = 0;
    int failures = 0;
    int checks = 0;
    int entries = 1;
    bit outputs_live = 0;

    // fail bus
    bus_item_t bus_queue [$];
    int tag_edge [int];
    int last_bus_edge = 0;
    bit bus_idle = 0;
    bit [23:0] next_addr = 0;

    // pins as last sampled
    bit [3:0] pins_last = 0;
    real last_pin_change = 0.0;

    // SPI host options, cleared after each transfer
    bit spi_cs_early = 0;
    int spi_stop_bits = -1;
    real spi_phase = -1.0;
    real spi_start_at = -1.0;
    bit spi_status_check = 1;
    real spi_fclk_pause_ns = -1.0;

    // SPI host results
    bit [7:0] spi_status = 0;
    bit [31:0] spi_rdata [$];
    bit [31:0] spi_wdata [$];
    real spi_cs_fall = 0.0;
    real spi_addr_done = 0.0;
    real spi_word_done [$];
    real last_cs_rise = 0.0;
    real last_rst_fall = 0.0;
    real last_rst_rise = -1000.0;

    // FCLK pause: the clock loop holds FCLK low for this many cycles from its next rising edge
    int fclk_pause_cycles = 0;
    real fclk_last_edge = 0.0;
    real fclk_restart = 0.0;

    // register shadow
    bit [31:0] shadow_ctrl = 0;
    bit [3:0] shadow_irq_enable = 0;
    bit [3:0] shadow_irq_status = 0;
    int shadow_pre = 1024;
    int shadow_post = 4096;
    bit [31:0] shadow_mask = 0;
    bit [23:0] shadow_limit [CHANNELS];

    // open capture
    capture_spec cap;
    bit cap_open = 0;
    bit capturing = 0;
    bit cap_reset = 0;
    bit mem_err_expected = 0;
    bit mem_err_either = 0;
    capture_result last_result;
    capture_observation last_obs;
    int channel_rotation = 0;
    bit must_read [CHANNELS];

    // test modes: the group clock schedule by FCLK edge, and the outputs as they change
    localparam int SCHEDULE_ANY = 0;
    localparam int SCHEDULE_FUNC = 1;
    localparam int SCHEDULE_CAPTURE = 2;
    localparam int SCHEDULE_SHIFT = 3;
    localparam int SCHEDULE_REST = 4;
    localparam int PIN_MISO = 4;
    int schedule_edge [$];
    int schedule_kind [$];
    int rotation_phase = -1;
    bit watch_outputs = 0;
    bit [4:0] watched = 0;
    int change_pin [$];
    int change_edge [$];
    bit change_value [$];

    // candidate lists, flattened
    int cand_values [$];
    int cand_start [$];
    int cand_length [$];

    function new();
      history = new;
      model = new(history);
      foreach (shadow_limit[c]) begin
        shadow_limit[c] = 0;
        must_read[c] = 0;
      end
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Reporting

    function void fail(input string text);
      failures++;
      $display("BENCH FAIL [%s] %s (at %0.1f ns, FCLK edge %0d)", case_name, text, $realtime, edge_no);
      if (!keep_going) $fatal(1, "bench failed in case '%s'", case_name);
    endfunction

    function void expect_value(input string what, input bit [31:0] expected, input bit [31:0] seen);
      checks++;
      if (expected !== seen) fail($sformatf("%s expected %08h seen %08h", what, expected, seen));
    endfunction

    function void begin_case(input string name);
      case_name = name;
      $display("[%0.1f ns] case: %s", $realtime, name);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // FCLK, fail bus and pins

    function int edge_at_or_after(input real when);
      real x = (when - first_edge_time) / period;
      return int'($ceil(x - 1.0e-6)) + 1;
    endfunction

    function int edge_after(input real when);
      real x = (when - first_edge_time) / period;
      return int'($floor(x + 1.0e-6)) + 2;
    endfunction

    function real edge_time(input int k);
      return first_edge_time + (k - 1) * period;
    endfunction

    function void sample_pins(input int e);
      bit [3:0] now = {out_triggered === 1'b1, out_armed === 1'b1, out_irq === 1'b1, out_freeze === 1'b1};
      history.pins[e & (HISTORY - 1)] = now;
      if (now != pins_last) begin
        pins_last = now;
        last_pin_change = $realtime;
      end
      if (outputs_live && SPI_CS_N === 1'b1 && $realtime - last_cs_rise > 10.0 && out_miso !== 1'b0)
        fail("SPI_MISO is not 0 while SPI_CS_N is high");
    endfunction

    function void drive_bus(input int e);
      vector_t v;
      if (bus_queue.size() > 0) begin
        bus_item_t item = bus_queue.pop_front();
        v = item.v;
        if (item.tag != 0) tag_edge[item.tag] = e;
        last_bus_edge = e;
        bus_idle = 0;
      end else begin
        // an idle bus holds FB_TRIG high with random data, which must all be ignored without FB_VALID
        v.valid = 0;
        v.trig = 1;
        v.addr = 24'($urandom);
        v.data = $urandom;
        bus_idle = 1;
      end
      history.vectors[e & (HISTORY - 1)] = v;
      FB_VALID = v.valid;
      FB_TRIG = v.trig;
      FB_ADDR = v.addr;
      FB_DATA = v.data;
      -> pins_changed;
    endfunction

    function void push(input bit valid, input bit trig, input bit [31:0] data, input int tag = 0);
      bus_item_t item;
      item.v.valid = valid;
      item.v.trig = trig;
      item.v.data = data;
      item.v.addr = next_addr;
      item.tag = tag;
      next_addr++;
      bus_queue.push_back(item);
    endfunction

    function void push_idle(input int count);
      for (int i = 0; i < count; i++) push(0, 1'($urandom), $urandom);
    endfunction

    task wait_bus_drained();
      while (bus_queue.size() != 0) @(fclk_rose);
      repeat (4) @(fclk_rose);
    endtask

    task wait_tag(input int tag);
      while (!tag_edge.exists(tag)) @(fclk_rose);
    endtask

    task wait_edges(input int count);
      repeat (count) @(fclk_rose);
    endtask

    function bit [31:0] fails_of(input int kind);
      bit [31:0] m = 0;
      int n = 0;
      case (kind)
        DENSITY_SINGLE: m[$urandom_range(0, 31)] = 1;
        DENSITY_FEW: n = $urandom_range(2, 4);
        DENSITY_WIDE: n = $urandom_range(5, 31);
        DENSITY_ALL: m = 32'hFFFF_FFFF;
        default: m = 0;
      endcase
      while (popcount32(m) < n) m[$urandom_range(0, 31)] = 1;
      return m;
    endfunction

    // first sample edge at or after from with the pin at level
    function int first_pin_edge(input int pin, input bit level, input int from, input int upto);
      for (int s = from; s <= upto; s++) begin
        if (history.pins_at(s)[pin] == level) return s;
      end
      return NEVER;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // RST_N

    function void reset_asserted();
      RST_N = 0;
      -> pins_changed;
      last_rst_fall = $realtime;
      shadow_ctrl = 0;
      shadow_irq_enable = 0;
      shadow_irq_status = 0;
      shadow_pre = 1024;
      shadow_post = 4096;
      shadow_mask = 0;
      foreach (shadow_limit[c]) shadow_limit[c] = 0;
      if (cap_open && !cap_reset) begin
        // the commit at the next edge is the first that the reset stops
        cap.reset_edge = edge_no - 1;
        cap_reset = 1;
      end
      capturing = 0;
    endfunction

    function void reset_released();
      RST_N = 1;
      -> pins_changed;
      last_rst_rise = $realtime;
    endfunction

    // RST_N low for the given number of FCLK cycles, starting a little after an edge
    task reset_pulse(input int cycles);
      @(fclk_rose);
      #(2.0);
      reset_asserted();
      #(cycles * period);
      reset_released();
    endtask

    // minimum-length RST_N pulse falling at the first FCLK edge + 2 ns at or after when
    task reset_pulse_at(input real when);
      real fall = edge_time(edge_at_or_after(when)) + 2.0;
      if (fall > $realtime) #(fall - $realtime);
      reset_asserted();
      #(4 * period);
      reset_released();
    endtask

    // ---------------------------------------------------------------------------------------------
    // SPI host, mode 0 at 12.5 MHz

    function void check_status_byte();
      bit [4:0] from_pins;
      checks++;
      if (spi_status[7:6] != 2'b01) fail($sformatf("status byte %02h: bits 7 and 6 are not 0 and 1", spi_status));
      if (!spi_status_check) return;
      if (RST_N === 1'b1 && last_rst_rise <= spi_cs_fall - 3 * period && spi_status[5] !== 1'b1)
        fail($sformatf("status byte %02h: READY is 0 with RST_N high since %0.1f ns", spi_status, last_rst_rise));
      if (RST_N === 1'b0 && last_rst_fall <= spi_cs_fall - 100.0 && spi_status != 8'h42)
        fail($sformatf("status byte %02h in reset, expected 42 (not READY, DRAINED)", spi_status));
      from_pins = {pins_last[PIN_ARMED], pins_last[PIN_TRIGGERED], pins_last[PIN_FREEZE], !pins_last[PIN_ARMED],
                   pins_last[PIN_IRQ]};
      if (RST_N === 1'b1 && last_rst_rise <= spi_cs_fall - 1000.0 && last_pin_change <= spi_cs_fall - 1000.0 &&
          spi_status[4:0] != from_pins)
        fail($sformatf("status byte %02h: bits 4 to 0 expected %05b from the steady pins", spi_status, from_pins));
    endfunction

    function bit mosi_bit(input bit [7:0] opcode, input bit [15:0] address, input int k);
      int data_start = (opcode == 8'h03) ? 32 : 24;
      if (k < 8) return opcode[7 - k];
      if (k < 24) return address[23 - k];
      if (k < data_start) return 1'($urandom);
      if (opcode == 8'h02 && (k - 24) / 32 < spi_wdata.size()) return spi_wdata[(k - 24) / 32][31 - (k - 24) % 32];
      return 1'($urandom);
    endfunction

    // first time a transaction may start after both resets
    function real earliest_access();
      real at = last_cs_rise + 80.0;
      if (last_rst_rise + 3 * period > at) at = last_rst_rise + 3 * period;
      return at;
    endfunction

    // One transaction. Write data comes from spi_wdata, read data goes to spi_rdata.
    task spi_transfer(input bit [7:0] opcode, input bit [15:0] address, input int words);
      bit is_read = opcode == 8'h03;
      int total = 24 + (is_read ? 8 : 0) + 32 * words;
      int bits = spi_stop_bits >= 0 ? spi_stop_bits : total;
      bit [31:0] word_in = 0;
      logic miso;
      string zero_error = "";

      spi_rdata.delete();
      spi_word_done.delete();
      spi_status = 0;

      // SPI_CS_N high for at least 80 ns
      if (spi_start_at > 0.0) begin
        if (spi_start_at < last_cs_rise + 80.0 - 0.001) fail("bench error: transaction starts within 80 ns");
        if (spi_start_at > $realtime) #(spi_start_at - $realtime);
      end else begin
        if ($realtime < last_cs_rise + 80.0) #(last_cs_rise + 80.0 - $realtime);
        @(fclk_rose);
        #(spi_phase >= 0.0 ? spi_phase : $urandom_range(0, 99) / 10.0);
      end
      SPI_CS_N = 0;
      -> pins_changed;
      spi_cs_fall = $realtime;

      for (int k = 0; k < bits; k++) begin
        SPI_MOSI = mosi_bit(opcode, address, k);
        -> pins_changed;
        #(SCK_HALF);
        miso = out_miso;
        SCK = 1;
        -> pins_changed;
        if (k < 8) begin
          spi_status[7 - k] = miso;
        end else if (is_read && k >= 32) begin
          word_in = {word_in[30:0], miso};
          if ((k - 32) % 32 == 31) spi_rdata.push_back(word_in);
        end else if (miso !== 1'b0 && zero_error == "") begin
          zero_error = $sformatf("SPI_MISO is %b at bit %0d of opcode %02h, expected 0", miso, k, opcode);
        end
        if (k == 7) check_status_byte();
        if (k == 23) begin
          spi_addr_done = $realtime;
          if (spi_fclk_pause_ns > 0.0) begin
            if (cap_open) fail("bench error: FCLK pause during a capture");
            fclk_pause_cycles = int'($ceil(spi_fclk_pause_ns / period));
          end
        end
        if (is_read && k >= 31 && (k - 31) % 32 == 0) spi_word_done.push_back($realtime + SCK_HALF);
        if (!is_read && k >= 24 && (k - 24) % 32 == 31) spi_word_done.push_back($realtime);
        #(SCK_HALF);
        SCK = 0;
        -> pins_changed;
        if (k == bits - 1 && spi_cs_early) begin SPI_CS_N = 1; -> pins_changed; end
      end
      if (!spi_cs_early || bits == 0) begin
        #(SCK_HALF);
        SPI_CS_N = 1;
        -> pins_changed;
      end
      last_cs_rise = $realtime;
      SPI_MOSI = 0;
      -> pins_changed;
      if (zero_error != "") fail(zero_error);

      spi_cs_early = 0;
      spi_stop_bits = -1;
      spi_phase = -1.0;
      spi_start_at = -1.0;
      spi_status_check = 1;
      spi_fclk_pause_ns = -1.0;
    endtask

    // ---------------------------------------------------------------------------------------------
    // Registers

    task reg_read(input int address, output bit [31:0] value);
      spi_transfer(8'h03, 16'(address), 1);
      value = spi_rdata[0];
    endtask

    task reg_read_burst(input int address, input int count);
      spi_transfer(8'h03, 16'(address), count);
    endtask

    task reg_expect(input int address, input bit [31:0] expected, input string what = "");
      bit [31:0] value;
      reg_read(address, value);
      expect_value(what != "" ? what : $sformatf("register %04h", address), expected, value);
    endtask

    // event window for a write completed at when, in sample edges
    function void add_event(input event_kind_e kind, input int channel, input bit [31:0] value,
                            input real when);
      event_t ev;
      ev.kind = kind;
      ev.channel = channel;
      ev.value = value;
      ev.lo = edge_after(when - 2 * period);
      ev.hi = edge_at_or_after(when + 10 * period);
      if (kind == EVENT_STOP) ev.hi++;
      ev.pref = (ev.lo + ev.hi) / 2;
      cap.events.push_back(ev);
    endfunction

    function void note_write(input int address, input bit [31:0] value, input real when);
      case (address)
        ADDR_CTRL: begin
          bit [31:0] old_ctrl = shadow_ctrl;
          shadow_ctrl = value & 32'h1C;
          if (capturing && ((old_ctrl ^ value) & CTRL_LIMIT_EN) != 0)
            add_event(EVENT_LIMIT_EN, 0, (value & CTRL_LIMIT_EN) != 0 ? 1 : 0, when);
          if (capturing && (value & (CTRL_STOP | CTRL_ARM)) != 0) add_event(EVENT_STOP, 0, 0, when);
        end
        ADDR_IRQ_STATUS: begin
          shadow_irq_status &= ~value[3:0];
          if (capturing) cap.irq_steady = 0;
        end
        ADDR_IRQ_ENABLE: begin
          shadow_irq_enable = value[3:0];
          if (capturing) cap.irq_steady = 0;
        end
        ADDR_PRE_DEPTH: if (!pins_last[PIN_ARMED]) shadow_pre = int'(value[12:0]);
        ADDR_POST_LIMIT: if (!pins_last[PIN_ARMED]) shadow_post = int'(value[12:0]);
        ADDR_MASK: begin
          shadow_mask = value;
          if (capturing) add_event(EVENT_MASK, 0, value, when);
        end
        default: begin
          if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 8 * CHANNELS && address % 8 == 1) begin
            int c = (address - ADDR_CHANNEL) / 8;
            shadow_limit[c] = value[23:0];
            if (capturing) add_event(EVENT_LIMIT, c, value, when);
          end
        end
      endcase
    endfunction

    task reg_write(input int address, input bit [31:0] value);
      spi_wdata = '{value};
      spi_transfer(8'h02, 16'(address), 1);
      if (spi_status[5]) note_write(address, value, spi_word_done[0]);
    endtask

    task reg_write_burst(input int address, input bit [31:0] values [$]);
      spi_wdata = values;
      spi_transfer(8'h02, 16'(address), values.size());
      if (spi_status[5]) begin
        foreach (values[k]) note_write(16'(address + k), values[k], spi_word_done[k]);
      end
    endtask

    task set_limit(input int channel, input bit [23:0] value);
      reg_write(ADDR_CHANNEL + 8 * channel + 1, value);
    endtask

    task configure(input int pre, input int post, input bit [31:0] mask);
      reg_write_burst(ADDR_PRE_DEPTH, '{pre, post});
      if (mask != shadow_mask) reg_write(ADDR_MASK, mask);
    endtask

    task clear_irq();
      reg_write(ADDR_IRQ_STATUS, 32'hF);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Captures

    // Arm with the given CTRL bits. With wait_armed the call returns once ARMED is seen, so that no
    // valid vector lies in the arming window unless the caller queued some.
    task capture_arm(input string name, input bit [31:0] ctrl, input bit wait_armed = 1);
      capture_spec spec = new;
      bit rearm = capturing;
      real when;
      int pre;
      int post;

      reg_write(ADDR_CTRL, (ctrl & 32'h1C) | CTRL_ARM);
      if (!spi_status[5]) fail("arming write was not taken (status not READY)");
      when = spi_word_done[0];
      if (rearm) forget_capture();

      spec.name = name;
      spec.entries = entries;
      spec.pre_reg = shadow_pre;
      spec.post_reg = shadow_post;
      spec.trig_en = (ctrl & CTRL_TRIG_EN) != 0;
      spec.full_only = (ctrl & CTRL_FULL_ONLY) != 0;
      spec.limit_en = (ctrl & CTRL_LIMIT_EN) != 0;
      spec.mask = shadow_mask;
      spec.limit = shadow_limit;
      spec.irq_steady = 1;
      spec.arm_lo = edge_at_or_after(when - 2 * period);
      spec.arm_hi = edge_at_or_after(when + (rearm ? 26 : 11) * period);
      spec.arm_pref = (spec.arm_lo + spec.arm_hi) / 2;
      spec.prior.copy_from(model.image);
      cap = spec;
      cap_open = 1;
      cap_reset = 0;
      capturing = 1;
      mem_err_expected = 0;
      mem_err_either = 0;

      // the registers read the values in force
      in_force(shadow_pre, shadow_post, pre, post);
      shadow_pre = pre;
      shadow_post = post;

      if (wait_armed) begin
        int start = edge_no;
        if (rearm) wait_edges(30);
        while (!pins_last[PIN_ARMED]) begin
          @(fclk_rose);
          if (edge_no - start > 300) fail("ARMED did not rise after arming");
        end
        cap.arm_pref = first_pin_edge(PIN_ARMED, 1, rearm ? cap.arm_lo + 8 : cap.arm_lo, edge_no) - 3;
        wait_edges(2);
      end
    endtask

    task capture_stop();
      reg_write(ADDR_CTRL, shadow_ctrl | CTRL_STOP);
    endtask

    // A capture that a new arming replaced: its words are no longer predictable
    function void forget_capture();
      capture_result r;
      int choice [$];
      foreach (cap.events[i]) choice.push_back(cap.events[i].pref);
      cap.end_edge = edge_no;
      r = model.replay(cap, cap.arm_pref, choice);
      for (int w = 0; w < WORDS; w++) begin
        if (r.written[w]) model.image.known[w] = 0;
      end
      shadow_irq_status |= IRQ_FREEZE | IRQ_DRAINED | (r.triggered ? IRQ_TRIGGER : 4'h0);
      cap_open = 0;
      capturing = 0;
    endfunction

    // close a capture without reading it back, once it has frozen
    task capture_discard();
      wait_frozen();
      forget_capture();
    endtask

    task wait_frozen(input int timeout_edges = 300000);
      int start = edge_no;
      while (pins_last[PIN_FREEZE] !== 1'b1) begin
        @(fclk_rose);
        if (edge_no - start > timeout_edges) begin
          fail("capture did not freeze");
          return;
        end
      end
      wait_edges(24);
    endtask

    function void candidates(input int lo, input int hi, input int pref);
      cand_start.push_back(cand_values.size());
      cand_length.push_back(hi - lo + 1);
      if (pref < lo) pref = lo;
      if (pref > hi) pref = hi;
      cand_values.push_back(pref);
      for (int d = 1; d <= hi - lo; d++) begin
        if (pref - d >= lo) cand_values.push_back(pref - d);
        if (pref + d <= hi) cand_values.push_back(pref + d);
      end
    endfunction

    function bit valid_between(input int lo, input int hi);
      for (int t = lo; t <= hi; t++) begin
        if (history.vector_at(t).valid) return 1;
      end
      return 0;
    endfunction

    function void pick(input int n, output int b_arm, output int choice [$]);
      int rest = n;
      choice.delete();
      b_arm = 0;
      for (int l = 0; l < cand_length.size(); l++) begin
        int value = cand_values[cand_start[l] + rest % cand_length[l]];
        rest /= cand_length[l];
        if (l == 0) b_arm = value;
        else choice.push_back(value);
      end
    endfunction

    task read_words(input int first, input int last, capture_observation obs);
      for (int w = first; w <= last; w += 64) begin
        int n = last - w + 1;
        if (n > 64) n = 64;
        reg_read_burst(ADDR_MEM + 4 * w, 4 * n);
        for (int k = 0; k < n; k++) begin
          obs.words[w + k] = {spi_rdata[4 * k + 3], spi_rdata[4 * k + 2], spi_rdata[4 * k + 1], spi_rdata[4 * k]};
          obs.word_read[w + k] = 1;
          obs.words_read++;
        end
      end
    endtask

    // Read the capture back and compare it with every resolution of its windows.
    task capture_check(input bit all_channels = 0, input int extra_first = 0, input int extra_last = -1);
      capture_observation obs = new;
      capture_result r;
      bit read_word [WORDS];
      bit active [CHANNELS];
      int total = 1;
      int best = -1;
      int best_count = NEVER;
      string best_notes [$];
      int order [$];
      int limit_words;
      int union_words = 0;
      bit [31:0] value;

      if (!cap_open) begin
        fail("bench error: no capture to check");
        return;
      end
      if (!cap_reset) wait_frozen();
      cap.end_edge = edge_no;
      obs.pin_to = edge_no;

      // candidate lists: arming first, then each event
      cand_values.delete();
      cand_start.delete();
      cand_length.delete();
      candidates(cap.arm_lo, cap.arm_hi, cap.arm_pref);
      foreach (cap.events[i]) begin
        if (cap.events[i].kind == EVENT_STOP) begin
          // with no valid vector in the window only FREEZE and CYCLE tell the boundaries apart
          int rise = first_pin_edge(PIN_FREEZE, 1, cap.events[i].lo, edge_no);
          int pref = rise == NEVER ? cap.events[i].pref : rise - 4;
          if (pref < cap.events[i].lo) pref = cap.events[i].lo;
          if (pref > cap.events[i].hi) pref = cap.events[i].hi;
          if (valid_between(cap.events[i].lo, cap.events[i].hi)) candidates(cap.events[i].lo, cap.events[i].hi, pref);
          else candidates(pref, pref, pref);
        end else if (!valid_between(cap.events[i].lo, cap.events[i].hi - 1)) begin
          candidates(cap.events[i].pref, cap.events[i].pref, cap.events[i].pref);
        end else begin
          candidates(cap.events[i].lo, cap.events[i].hi, cap.events[i].pref);
        end
      end
      foreach (cand_length[l]) total *= cand_length[l];
      if (total > MAX_COMBINATIONS) begin
        fail($sformatf("bench error: %0d window combinations", total));
        return;
      end

      // words and channels that any resolution touches
      foreach (read_word[w]) read_word[w] = 0;
      foreach (active[c]) active[c] = 0;
      for (int n = 0; n < total; n++) begin
        int b_arm;
        int choice [$];
        pick(n, b_arm, choice);
        r = model.replay(cap, b_arm, choice);
        for (int w = 0; w < WORDS; w++) begin
          if (r.written[w] && !read_word[w]) begin
            read_word[w] = 1;
            union_words++;
          end
        end
        foreach (active[c]) if (r.count[c] != 0) active[c] = 1;
      end

      // registers
      reg_read_burst(ADDR_ID, 12);
      foreach (obs.regs[k]) obs.regs[k] = spi_rdata[k];
      obs.shadow_ctrl = shadow_ctrl;
      obs.shadow_mask = shadow_mask;
      obs.shadow_limit = shadow_limit;
      obs.irq_before = shadow_irq_status;
      obs.irq_enable = shadow_irq_enable;
      obs.irq_steady = cap.irq_steady;
      obs.mem_err_expected = mem_err_expected;
      obs.mem_err_either = mem_err_either;

      // channels
      if (all_channels) begin
        reg_read_burst(ADDR_CHANNEL, 8 * CHANNELS);
        for (int c = 0; c < CHANNELS; c++) begin
          obs.channel_read[c] = 1;
          for (int k = 0; k < 8; k++) obs.channel_words[c][k] = spi_rdata[8 * c + k];
        end
        end else if (!cap_reset) begin
        // channels named by the case, up to four with a limit, and four active channels in rotation so that a
        // run covers them all
        bit chosen [CHANNELS];
        int picked = 0;
        int limited = 0;
        foreach (chosen[c]) limited += (shadow_limit[c] != 0 || cap.limit[c] != 0) ? 1 : 0;
        foreach (chosen[c]) chosen[c] = must_read[c] || (limited <= 4 && (shadow_limit[c] != 0 || cap.limit[c] != 0));
        for (int k = 0; k < CHANNELS && picked < 4; k++) begin
          int c = (channel_rotation + k) % CHANNELS;
          if (active[c] && !chosen[c]) begin
            chosen[c] = 1;
            picked++;
          end
        end
        if (picked == 0) chosen[channel_rotation % CHANNELS] = 1;
        channel_rotation += 5;
        for (int c = 0; c < CHANNELS; c++) begin
          if (!chosen[c]) continue;
          reg_read_burst(ADDR_CHANNEL + 8 * c, 2 + 3 * entries);
          obs.channel_read[c] = 1;
          for (int k = 0; k < 8; k++) obs.channel_words[c][k] = k < 2 + 3 * entries ? spi_rdata[k] : 0;
        end
      end

      // memory: what the model needs, what the pointers name, and what the case asks for
      if (!cap_reset) begin
        botley_model::retained_words(int'(obs.regs[ADDR_PRE_DEPTH][12:0]), int'(obs.regs[ADDR_RING_POS][11:0]),
                                     obs.regs[ADDR_RING_POS][16], obs.regs[ADDR_TRIG_PTR][31],
                                     int'(obs.regs[ADDR_STATUS][28:16]), order);
        limit_words = union_words + 64;
        foreach (order[k]) begin
          if (order[k] < WORDS && !read_word[order[k]] && limit_words > 0) begin
            read_word[order[k]] = 1;
            limit_words--;
          end
        end
      end
      for (int w = extra_first; w <= extra_last && w < WORDS; w++) read_word[w] = 1;
      for (int w = 0; w < WORDS; w++) begin
        if (read_word[w]) begin
          int last = w;
          while (last + 1 < WORDS && read_word[last + 1]) last++;
          read_words(w, last, obs);
          w = last;
        end
      end

      // compare every resolution, keep the first that matches
      for (int n = 0; n < total; n++) begin
        int b_arm;
        int choice [$];
        string notes [$];
        int count;
        pick(n, b_arm, choice);
        r = model.replay(cap, b_arm, choice);
        count = model.compare(cap, r, obs, notes);
        if (count < best_count) begin
          best_count = count;
          best = n;
          best_notes = notes;
          last_result = r;
        end
        if (count == 0) break;
      end
      checks++;
      if (best_count != 0) begin
        $display("  %0d mismatches against the closest of %0d window resolutions (arming edge %0d):", best_count,
                 total, last_result.b_arm + 1);
        foreach (best_notes[k]) $display("    %s", best_notes[k]);
        fail($sformatf("capture '%s' differs from the model: %s", cap.name, best_notes[0]));
      end

      model.commit(last_result);
      last_obs = obs;
      cap_open = 0;
      capturing = 0;
      if (cap_reset) begin
        $display("  checked %0d words of the capture cut by RST_N", union_words);
        return;
      end
      shadow_irq_status = obs.regs[ADDR_IRQ_STATUS][3:0];
      begin
        string trigger_text = "no trigger";
        string ring_text = $sformatf("ring at %0d", last_result.ring_pos);
        if (last_result.triggered) trigger_text = $sformatf("trigger at half %0d", last_result.trig_ptr);
        if (last_result.wrapped) ring_text = {ring_text, " wrapped"};
        $display("  checked: %0d vectors accepted, %0d records, causes %03b, %s, %s, %0d words read",
                 last_result.accepted, last_result.records.size(), 3'(last_result.causes), trigger_text, ring_text,
                 obs.words_read);
      end

      // IRQ is the registered OR of the enabled status bits
      wait_edges(4);
      reg_read(ADDR_IRQ_STATUS, value);
      expect_value("IRQ pin", {31'h0, |(value[3:0] & shadow_irq_enable)}, {31'h0, pins_last[PIN_IRQ]});
    endtask

    // edges from the crossing vector to FREEZE sampled high
    function int freeze_latency(input int crossing);
      int rise = first_pin_edge(PIN_FREEZE, 1, crossing, crossing + 64);
      return rise == NEVER ? 999 : rise - crossing;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Test modes

    function string schedule_name(input int kind);
      case (kind)
        SCHEDULE_FUNC: return "functional";
        SCHEDULE_CAPTURE: return "capture";
        SCHEDULE_SHIFT: return "shift";
        SCHEDULE_REST: return "rest";
        default: return "unchecked";
      endcase
    endfunction

    function void schedule_from(input int first_edge, input int kind);
      while (schedule_edge.size() > 0 && schedule_edge[$] >= first_edge) begin
        void'(schedule_edge.pop_back());
        void'(schedule_kind.pop_back());
      end
      schedule_edge.push_back(first_edge);
      schedule_kind.push_back(kind);
    endfunction

    function int schedule_at(input int e);
      for (int i = schedule_edge.size() - 1; i >= 0; i--) begin
        if (schedule_edge[i] <= e) return schedule_kind[i];
      end
      return SCHEDULE_FUNC;
    endfunction

    // 1 to 4 within the rotation
    function int rotation_edge(input int e);
      return ((e - rotation_phase) % 4 + 4) % 4 + 1;
    endfunction

    function bit group_pulse(input int group, input int e);
      case (schedule_at(e))
        SCHEDULE_CAPTURE: return rotation_edge(e) == 1;
        SCHEDULE_SHIFT: return rotation_edge(e) == group + 1;
        SCHEDULE_REST: return 0;
        default: return 1;
      endcase
    endfunction

    function int next_pulse(input int group, input int after);
      int e = after + 1;
      while (!group_pulse(group, e)) e++;
      return e;
    endfunction

    // The scan output multiplexers switch at the first edge of a rest. Two rests can follow each other, as after
    // RST_N in shift mode, so each rest is a schedule entry of its own.
    function bit rest_starts(input int e);
      foreach (schedule_edge[i]) begin
        if (schedule_edge[i] == e && schedule_kind[i] == SCHEDULE_REST) return 1;
      end
      return 0;
    endfunction

    function bit [4:0] outputs_now();
      return {out_miso === 1'b1, out_triggered === 1'b1, out_armed === 1'b1, out_irq === 1'b1, out_freeze === 1'b1};
    endfunction

    // first edge at or after from at which the output changed to level
    function int output_change(input int pin, input bit level, input int from);
      foreach (change_edge[k]) begin
        if (change_pin[k] == pin && change_edge[k] >= from && change_value[k] == level) return change_edge[k];
      end
      return NEVER;
    endfunction

    function int changes_between(input int pin, input int from, input int upto);
      int n = 0;
      foreach (change_edge[k]) begin
        if (change_pin[k] == pin && change_edge[k] >= from && change_edge[k] <= upto) n++;
      end
      return n;
    endfunction

    // Each output may change only at an edge that clocks its group: SPI_MISO with chain 3, the other four
    // with their own chain in shift and with the common edge in capture. Outputs are read 4 ns after the
    // edge, after the bench has driven its inputs.
    task watch_test_outputs();
      string names [5] = '{"FREEZE", "IRQ", "ARMED", "TRIGGERED", "SPI_MISO"};
      bit [4:0] now;
      watched = outputs_now();
      forever begin
        @(fclk_rose);
        #(4.0);
        now = outputs_now();
        if (watch_outputs) begin
          int kind = schedule_at(edge_no);
          for (int pin = 0; pin < 5; pin++) begin
            bit allowed;
            if (now[pin] != watched[pin]) begin
              change_pin.push_back(pin);
              change_edge.push_back(edge_no);
              change_value.push_back(now[pin]);
              if (kind != SCHEDULE_ANY && kind != SCHEDULE_FUNC) begin
                if (pin == PIN_MISO) allowed = group_pulse(3, edge_no);
                else allowed = group_pulse(pin, edge_no) || rest_starts(edge_no);
                checks++;
                if (!allowed)
                  fail($sformatf("%s changed to %0b at FCLK edge %0d, edge %0d of a %s rotation", names[pin],
                                 now[pin], edge_no, rotation_edge(edge_no), schedule_name(kind)));
              end
            end
          end
        end
        watched = now;
      end
    endtask

    // One SPI transaction clocked by chain 3's pulses, with SCK held low. In test mode the SPI target is
    // cleared by RST_N and not by SPI_CS_N, so the transaction starts with an RST_N pulse. The groups rest for
    // four edges after RST_N rises and capture from edge 5, and SPI_MISO must rise for status bit 6 on the
    // second pulse, edge 9. With from_shift, SCAN_EN is high at RST_N and falls after edge 5: the scan enable
    // rises at edge 4 and falls at edge 8, each change with its rest, so the capture starts at edge 13 and
    // status bit 6 comes at edge 17, and no chain has shifted. MOSI stays at the opcode's leading zeros until
    // then. From then on bit k is driven 3 ns after the pulse of bit k - 1, and SPI_MISO is read 3 ns after the
    // pulse of bit k, once its register has loaded the top bit. With check, the zeros during the address and
    // dummy bits are judged, and without a shift the status byte must read 42.
    task test_spi(input bit [7:0] opcode, input bit [15:0] address, input int words, input bit check,
                  input int shift_bits = 0, input bit from_shift = 0);
      bit is_read = opcode == 8'h03;
      int bits = 24 + (is_read ? 8 : 0) + 32 * words;
      int pulse;
      int released;
      int first_pulse;
      bit [31:0] word_in = 0;
      logic miso;
      bit watching;

      spi_rdata.delete();
      spi_status = 0;
      @(fclk_rose);
      #(2.0);
      SPI_CS_N = 0;
      SPI_MOSI = 0;
      watching = watch_outputs;
      watch_outputs = 0;
      reset_asserted();
      #(1.0);
      checks++;
      if ({out_triggered, out_armed, out_irq, out_freeze, out_miso} !== 5'b00000)
        fail($sformatf("outputs {TRIGGERED, ARMED, IRQ, FREEZE, SPI_MISO} %b 1 ns after RST_N fell in test mode",
                       {out_triggered, out_armed, out_irq, out_freeze, out_miso}));
      #(4 * period - 1.0);
      reset_released();
      released = edge_no + 1;
      rotation_phase = released % 4;
      schedule_from(released, SCHEDULE_REST);
      first_pulse = released + 4;
      if (from_shift) begin
        schedule_from(released + 4, SCHEDULE_REST);
        schedule_from(released + 8, SCHEDULE_REST);
        first_pulse = released + 12;
      end
      schedule_from(first_pulse, SCHEDULE_CAPTURE);
      watch_outputs = watching;
      if (from_shift) begin
        while (edge_no < released + 4) @(fclk_rose);
        #(2.0);
        SCAN_EN = 0;
        -> pins_changed;
      end

      // status bit 7 is 0 and bit 6 is 1
      do begin
        @(fclk_rose);
        #(3.0);
        if (edge_no - released > 64) begin
          fail("SPI_MISO did not rise for status bit 6 after RST_N in test mode");
          return;
        end
      end while (out_miso !== 1'b1);
      pulse = edge_no;
      spi_status[7:6] = 2'b01;
      $display("  SPI_MISO rose for status bit 6 at FCLK edge %0d, edge %0d after RST_N rose", pulse,
               pulse - released + 1);
      checks++;
      if (pulse != first_pulse + 4)
        fail($sformatf("SPI_MISO rose for status bit 6 on edge %0d after RST_N rose, expected edge %0d",
                       pulse - released + 1, first_pulse + 4 - released + 1));

      // Shift from status bit 5 on. The rest leaves status bit 5, a 0 after this 1, for chain 3's first shift.
      if (shift_bits > 0) begin
        SCAN_EN = 1;
        -> pins_changed;
        schedule_from(pulse + 4, SCHEDULE_REST);
        schedule_from(pulse + 8, SCHEDULE_SHIFT);
      end

      for (int k = 2; k < bits; k++) begin
        SPI_MOSI = mosi_bit(opcode, address, k);
        -> pins_changed;
        pulse = next_pulse(3, pulse);
        while (edge_no < pulse) @(fclk_rose);
        #(3.0);
        miso = out_miso;
        if (k < 8) begin
          spi_status[7 - k] = miso;
        end else if (is_read && k >= 32) begin
          word_in = {word_in[30:0], miso};
          if ((k - 32) % 32 == 31) spi_rdata.push_back(word_in);
        end else if (check && miso !== 1'b0) begin
          checks++;
          fail($sformatf("SPI_MISO is %b at bit %0d of opcode %02h in test mode, expected 0", miso, k, opcode));
        end

        // back to capture at the start of the next rotation, so that status bit 1 is the last shift and
        // status bit 0, a 0 after it, waits for the first capture pulse after the rest
        if (shift_bits > 0 && k == 1 + shift_bits) begin
          @(fclk_rose);
          #(2.0);
          SCAN_EN = 0;
          -> pins_changed;
          schedule_from(edge_no + 4, SCHEDULE_REST);
          schedule_from(edge_no + 8, SCHEDULE_CAPTURE);
          pulse = edge_no;
        end
      end
      SPI_CS_N = 1;
      SPI_MOSI = 0;
      -> pins_changed;
      last_cs_rise = $realtime;
      if (check && shift_bits == 0) expect_value("status byte of a test-mode transaction", 8'h42, spi_status);
    endtask

    // plusargs, read before the clock starts
    function void setup();
      int seed;
      real given;
      if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      if ($value$plusargs("period_ns=%f", given)) period = given;
      keep_going = $test$plusargs("keep_going");
      first_edge_time = period / 2;
    endfunction

    // Each simulation time point costs a full evaluation of the design, so a cycle has three at most: the
    // rising edge, the drive 1 to 4.5 ns after it (skipped while the bus stays idle) and the falling edge.
    // The outputs are registers on the rising edge and the models have no delay, so sampling them at the
    // falling edge gives what the next rising edge sees.
    task clock_loop();
      real drive;
      FCLK = 0;
      -> pins_changed;
      #(period / 2);
      forever begin
        // A pause of whole cycles keeps the phase, so edge_time() holds for every later edge.
        if (fclk_pause_cycles > 0) begin
          fclk_last_edge = $realtime - period;
          #(fclk_pause_cycles * period);
          first_edge_time += fclk_pause_cycles * period;
          fclk_pause_cycles = 0;
          fclk_restart = $realtime;
        end
        FCLK = 1;
        -> pins_changed;
        edge_no++;
        -> fclk_rose;

        if (bus_queue.size() > 0 || !bus_idle) begin
          drive = $urandom_range(10, 45) / 10.0;
          if (drive > period / 2 - 0.5) drive = period / 2 - 0.5;
          #(drive);
          drive_bus(edge_no + 1);
          #(period / 2 - drive);
        end else begin
          history.vectors[(edge_no + 1) & (HISTORY - 1)] = history.vector_at(edge_no);
          #(period / 2);
        end

        sample_pins(edge_no + 1);
        FCLK = 0;
        -> pins_changed;
        #(period / 2);
      end
    endtask

  endclass

endpackage
