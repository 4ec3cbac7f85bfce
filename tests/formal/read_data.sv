// Botley read data proof harness

module botley_read_data_formal
  import botley_pkg::*;
(
  input logic                   fclk,
  input logic                   regs_test_clk,
  input logic                   spi_test_clk,
  input logic                   rst_n_pin,
  input logic                   sck,
  input logic                   spi_cs_n,
  input logic                   spi_mosi,
  input logic [CYCLE_WIDTH-1:0] cycle,
  input logic                   limit_or,
  input logic                   trig_accepted,
  input logic                   triggered,
  input logic                   stat_valid,
  input logic [31:0]            stat_data,
  input logic                   full_decision,
  input logic                   full_flag,
  input logic                   drained,
  input logic [PTR_WIDTH-1:0]   write_ptr,
  input logic [PTR_WIDTH-1:0]   trig_ptr,
  input logic                   trig_valid,
  input logic [WORD_ADDR_WIDTH-1:0] ring_pos,
  input logic                   ring_wrapped,
  input logic                   overrun,
  input logic                   mem_valid,
  input logic [31:0]            mem_data
);

  // Sources of the read data
  localparam logic [1:0] SOURCE_RESET = 2'd0;
  localparam logic [1:0] SOURCE_READ = 2'd1;
  localparam logic [1:0] SOURCE_WRITE = 2'd2;
  localparam logic [1:0] SOURCE_DROP = 2'd3;

  // Access states of the register block
  localparam logic [1:0] STATE_PERFORM = 2'd1;
  localparam logic [1:0] STATE_STATISTICS = 2'd2;
  localparam logic [1:0] STATE_MEMORY = 2'd3;

  logic [GROUPS-1:0] group_clk;
  logic              rst_n;
  logic              scan_shift;
  logic              test_mode;
  logic              test_mode_pin;
  logic              regs_clk;
  logic              spi_miso;
  logic              request;
  logic              request_write;
  logic [15:0]       request_address;
  logic [31:0]       request_data;
  logic              acknowledge;
  logic [31:0]       read_data;
  logic [5:0]        spi_status;
  logic              started = 1'b0;
  logic              release_allowed;
  logic              reset_done;
  logic [1:0]        access_state;
  logic              perform_done;
  logic              read_done;
  logic              write_done;
  logic              drop_done;
  logic              load;
  logic [1:0]        source;
  logic              source_toggle;

  // Clocks and reset
  // TEST_MODE holds one value from the start. In the test modes the group clocks of the register block and of the
  // SPI target are free of FCLK and of each other, which covers their staggered and common pulses.
  botley_free_constant u_test_mode (
    .value(test_mode_pin)
  );

  botley_clock u_clock (
    .fclk(fclk),
    .rst_n_pin(rst_n_pin),
    .test_mode_pin(test_mode_pin),
    .scan_en_pin(1'b0),
    .group_clk(group_clk),
    .rst_n(rst_n),
    .scan_shift(scan_shift),
    .test_mode(test_mode)
  );

  assign regs_clk = test_mode ? regs_test_clk : group_clk[REGS_GROUP];

  botley_spi u_spi (
    .sck(sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .rst_n_pin(rst_n_pin),
    .test_clk(spi_test_clk),
    .status(spi_status),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data)
  );

  // The outputs toward the capture path are left open.
  botley_regs u_regs (
    .clk(regs_clk),
    .rst_n(rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .spi_status(spi_status),
    .cycle(cycle),
    .mask(),
    .arm(),
    .capturing(),
    .frozen(),
    .stop_request(),
    .limit_or(limit_or),
    .trig_accepted(trig_accepted),
    .triggered(triggered),
    .stat_valid(stat_valid),
    .stat_data(stat_data),
    .limit_enable(),
    .trig_enable(),
    .limit_write(),
    .limit_channel(),
    .limit_data(),
    .stat_request(),
    .stat_channel(),
    .stat_field(),
    .full_only(),
    .full_decision(full_decision),
    .full_flag(full_flag),
    .drained(drained),
    .write_ptr(write_ptr),
    .trig_ptr(trig_ptr),
    .trig_valid(trig_valid),
    .ring_pos(ring_pos),
    .ring_wrapped(ring_wrapped),
    .overrun(overrun),
    .mem_valid(mem_valid),
    .mem_data(mem_data),
    .pre_depth(),
    .post_limit(),
    .mem_request(),
    .mem_word(),
    .mem_lane(),
    .freeze_pin(),
    .irq_pin(),
    .armed_pin(),
    .triggered_pin()
  );

  // Start in reset with the target deselected
  always_ff @(posedge fclk) started <= 1'b1;

  always_comb if (!started) assume (!rst_n_pin && spi_cs_n);

  // Hold RST_N low for four FCLK edges, and judge the loads once the FCLK domain's reset has acted
  // This is the interface's minimum length, which lets the FCLK domain take the reset through its synchronizer.
  botley_reset_length u_reset_length (
    .fclk(fclk),
    .rst_n_pin(rst_n_pin),
    .rst_n(rst_n),
    .release_allowed(release_allowed),
    .reset_done(reset_done)
  );

  always_comb if (!release_allowed) assume (!rst_n_pin);

  // Completed accesses of the FCLK side
  // An access ends at the FCLK edge where the register block flips the acknowledge.
  assign access_state = u_regs.access_state;
  assign perform_done = u_regs.live && access_state == STATE_PERFORM && u_regs.perform
                        && !u_regs.read_statistics && !(u_regs.read_memory && u_regs.memory_readable);
  assign write_done = perform_done && u_regs.request_write;
  assign read_done = u_regs.live && ((perform_done && !u_regs.request_write)
                                     || (access_state == STATE_STATISTICS && stat_valid)
                                     || (access_state == STATE_MEMORY && mem_valid));

  assign drop_done = !u_regs.live && u_regs.request_new;

  // Track what last wrote the read data
  // A performed write is counted as a writer, although the register block leaves the read data as it is, so
  // that the proof covers a design which clears it there. A request dropped in the hold-off leaves the reset
  // value, which is the read data of that request.
  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= SOURCE_RESET;
      source_toggle <= 1'b0;
    end else if (drop_done) begin
      source <= SOURCE_DROP;
      source_toggle <= u_regs.request_sync;
    end else if (read_done) begin
      source <= SOURCE_READ;
      source_toggle <= u_regs.request_seen;
    end else if (write_done) begin
      source <= SOURCE_WRITE;
      source_toggle <= u_regs.request_seen;
    end
  end

  // Load of the read data into the MISO shift register
  // The check below holds while the first bit of a word is counted, not only at the falling edge that loads.
  assign load = u_spi.clear_n && u_spi.is_read && u_spi.bit_count == 6'd32 && u_spi.fetch_done;

  // The SCK side loads only what its own request left
  // With no request since RST_N the toggle is still clear, and the read data is the reset value. One assertion
  // keeps pdr on one property. Loads are not judged between RST_N falling and the FCLK domain entering reset (at
  // most three FCLK edges), because RST_N has already cleared the request toggle there.
  always_comb begin
    if (reset_done && load && (rst_n_pin || !rst_n)) begin
      assert (source != SOURCE_WRITE && (source == SOURCE_RESET ? !request : source_toggle == request));
    end
  end

  // Reach a load of read data fetched by a read in each mode, a performed write in functional mode, and a
  // release of RST_N after the FCLK domain's reset
  always_comb begin
    cover (reset_done && rst_n);
    cover (!test_mode && load && source == SOURCE_READ);
    cover (!test_mode && write_done);
    cover (test_mode && load && source == SOURCE_READ);
  end

endmodule
