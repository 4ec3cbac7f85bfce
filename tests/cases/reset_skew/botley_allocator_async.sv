// Botley bank allocator, with asynchronous resets on the SRAM input registers (bad case for the reset skew check)

module botley_allocator
  import botley_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       pack_valid,
  input  logic [WORD_WIDTH-1:0]      pack_word,
  input  logic                       pack_trig,
  input  logic                       pack_trig_upper,
  input  logic                       pack_idle,
  input  logic                       arm,
  input  logic [PTR_WIDTH-1:0]       pre_depth,
  input  logic [PTR_WIDTH-1:0]       post_limit,
  input  logic                       mem_request,
  input  logic [WORD_ADDR_WIDTH-1:0] mem_word,
  input  logic [1:0]                 mem_lane,
  output logic                       full_decision,
  output logic                       full_flag,
  output logic                       drained,
  output logic [PTR_WIDTH-1:0]       write_ptr,
  output logic [PTR_WIDTH-1:0]       trig_ptr,
  output logic                       trig_valid,
  output logic [WORD_ADDR_WIDTH-1:0] ring_pos,
  output logic                       ring_wrapped,
  output logic                       overrun,
  output logic                       mem_valid,
  output logic [31:0]                mem_data
);

  logic                       arm_delayed;
  logic [PTR_WIDTH-1:0]       ring_depth;
  logic [PTR_WIDTH-1:0]       post_end;
  logic [PTR_WIDTH-1:0]       post_ptr;
  logic                       trig_upper;
  logic [PTR_WIDTH-1:0]       ring_next;
  logic                       ring_end;
  logic [PTR_WIDTH:0]         post_reserve;
  logic [PTR_WIDTH:0]         trig_reserve;
  logic                       post_near_end;
  logic                       trig_near_end;
  logic                       post_at_end;
  logic                       crossing;
  logic                       blocked;
  logic                       write_go;
  logic [WORD_ADDR_WIDTH-1:0] post_word;
  logic [WORD_ADDR_WIDTH-1:0] target;
  logic                       read_busy;
  logic                       read_go;
  logic                       address_load;
  logic [2:0]                 mem_bank;
  logic [ROW_WIDTH-1:0]       sram_row;
  logic [WORD_WIDTH-1:0]      sram_data;
  logic [LANES-1:0]           write_pair;
  logic [BANKS-1:0]           read_enable;
  logic [1:0]                 read_wait;
  logic [2:0]                 read_bank;
  logic                       read_upper;
  logic [BANKS-1:0]           bank_enable;
  logic [BANKS-1:0]           bank_access;
  logic [BANKS-1:0][63:0]     bank_data;
  logic [1:0][31:0]           channel_half;
  logic [31:0]                readout;

  // Take the region sizes for the capture
  // The effective PRE_DEPTH and POST_LIMIT are copied one edge after arming and held until the next arming, so
  // that a register write while the capture drains cannot move words that are still in flight.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      arm_delayed <= 1'b0;
      ring_depth <= PTR_WIDTH'(1024);
      post_end <= PTR_WIDTH'(WORDS);
    end else begin
      arm_delayed <= arm;
      if (arm_delayed) begin
        ring_depth <= pre_depth;
        post_end <= post_limit;
      end
    end

  // Compare the pointers with the region ends
  assign ring_next = {1'b0, ring_pos} + PTR_WIDTH'(1);
  assign ring_end = ring_next == ring_depth;
  assign post_reserve = {1'b0, post_ptr} + (PTR_WIDTH + 1)'(RESERVE + 1);
  assign trig_reserve = {1'b0, ring_depth} + (PTR_WIDTH + 1)'(RESERVE + 1);
  assign post_near_end = post_reserve >= {1'b0, post_end};
  assign trig_near_end = trig_reserve >= {1'b0, post_end};
  assign post_at_end = post_ptr >= post_end;

  // Decide the full freeze
  assign crossing = pack_valid && (trig_valid ? post_near_end : pack_trig && trig_near_end);
  assign full_decision = !arm && (full_flag || crossing);

  // Place the word
  assign blocked = pack_valid && trig_valid && post_at_end;
  assign write_go = pack_valid && !blocked;

  assign post_word = trig_valid ? post_ptr[WORD_ADDR_WIDTH-1:0] : ring_depth[WORD_ADDR_WIDTH-1:0];
  assign target = trig_valid || pack_trig ? post_word : ring_pos;

  // Advance the ring and the post region
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_pos <= '0;
      ring_wrapped <= 1'b0;
      post_ptr <= '0;
      trig_valid <= 1'b0;
      trig_upper <= 1'b0;
      full_flag <= 1'b0;
      overrun <= 1'b0;
    end else begin
      full_flag <= full_decision;
      overrun <= blocked;
      if (arm) begin
        ring_pos <= '0;
        ring_wrapped <= 1'b0;
        post_ptr <= '0;
        trig_valid <= 1'b0;
        trig_upper <= 1'b0;
      end else if (pack_valid) begin
        if (trig_valid) begin
          if (!post_at_end)
            post_ptr <= post_ptr + PTR_WIDTH'(1);
        end else if (pack_trig) begin
          trig_valid <= 1'b1;
          trig_upper <= pack_trig_upper;
          post_ptr <= ring_depth + PTR_WIDTH'(1);
        end else if (ring_end) begin
          ring_pos <= '0;
          ring_wrapped <= 1'b1;
        end else begin
          ring_pos <= ring_next[WORD_ADDR_WIDTH-1:0];
        end
      end
    end

  // Report the pointers
  assign write_ptr = trig_valid ? post_ptr : {1'b0, ring_pos};
  assign trig_ptr = trig_valid ? {ring_depth[WORD_ADDR_WIDTH-1:0], trig_upper} : '0;
  assign drained = pack_idle && write_pair == '0;

  // Start a write or a read
  assign mem_bank = {mem_word[1:0], mem_lane[1]};
  assign read_busy = read_enable != '0 || read_wait != '0;
  assign read_go = mem_request && !read_busy && !write_go;
  assign address_load = write_go || read_go;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sram_row <= '0;
      write_pair <= '0;
      read_enable <= '0;
      read_wait <= '0;
      read_bank <= '0;
      read_upper <= 1'b0;
    end else begin
      write_pair <= '0;
      read_enable <= '0;
      read_wait <= {read_wait[0], read_enable != '0};
      if (write_go) begin
        sram_row <= target[WORD_ADDR_WIDTH-1:2];
        write_pair[target[1:0]] <= 1'b1;
      end else if (read_go) begin
        sram_row <= mem_word[WORD_ADDR_WIDTH-1:2];
        read_enable[mem_bank] <= 1'b1;
        read_bank <= mem_bank;
        read_upper <= mem_lane[0];
      end
      assert (!blocked) else $error("word blocked at POST_LIMIT");
      assert (!(pack_valid && pack_trig && trig_valid)) else $error("second trigger word");
      assert (!(pack_valid && pack_trig && !trig_valid && !(ring_depth < post_end))) else $error("trigger word beyond POST_LIMIT");
      assert (!(mem_request && (read_busy || pack_valid))) else $error("memory read request while the banks are busy");
      assert (!(read_busy && address_load)) else $error("bank address changed before the readout load");
      assert (!(read_wait != '0 && bank_access != '0)) else $error("bank accessed before the readout load");
    end

  // Copy the word for the banks
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sram_data <= '0;
    else
      sram_data <= pack_word;

  // Connect the banks
  // Bank 2p holds bits 63:0 and bank 2p + 1 bits 127:64 of the words of pair p.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_access[b] = write_pair[b / 2] || read_enable[b];
    assign bank_enable[b] = bank_access[b] && !test_mode;

    botley_sram u_sram (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(write_pair[b / 2]),
      .read(read_enable[b]),
      .address(sram_row),
      .write_data(sram_data[HALF_WIDTH * (b % 2) +: HALF_WIDTH]),
      .read_data(bank_data[b])
    );
  end

  // Select within each pin channel first
  // Banks 0 to 3 face pin channel A and banks 4 to 7 pin channel B. A multiplexer of its own for each channel
  // stands there and sends 32 lines out of it instead of the banks' 256, which left no room at the channel mouth.
  for (genvar c = 0; c < 2; c++) begin : gen_read
    botley_read_mux u_read_mux (
      .bank_data(bank_data[4 * c +: 4]),
      .bank(read_bank[1:0]),
      .upper(read_upper),
      .half(channel_half[c])
    );
  end

  // Load the readout
  // The bank output settles 7.3 ns after its clock at the slow corner, so the readout register loads two edges
  // after the edge that sampled the read enable (a multicycle path of 2). The address and every bank are left
  // idle until then.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      readout <= '0;
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= read_wait[1];
      if (read_wait[1])
        readout <= channel_half[read_bank[2]];
    end

  assign mem_data = readout;

endmodule
