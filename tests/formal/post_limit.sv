// Botley post-limit proof harness

module botley_post_limit_formal (
  input logic        fclk,
  input logic [31:0] fb_data,
  input logic        fb_valid,
  input logic [23:0] fb_addr,
  input logic        fb_trig,
  input logic        rst_n_pin,
  input logic        sck,
  input logic        spi_cs_n,
  input logic        spi_mosi
);
  import botley_pkg::*;

  localparam logic [13:0] MARGIN = 14'(RESERVE + 1);

  logic        spi_miso;
  logic        freeze;
  logic        irq;
  logic        armed;
  logic        triggered;
  logic [1:0]  start_count = 2'd0;
  logic        reset_done = 1'b0;
  logic        commit;
  logic        stage;
  logic        encode;
  logic        held;
  logic        word;
  logic        empty;
  logic [3:0]  pending;
  logic [1:0]  drain_count;
  logic        capturing;
  logic        frozen;
  logic        drained;
  logic        arm;
  logic        arm_delayed;
  logic        trig_valid;
  logic        full_flag;
  logic [13:0] pre_depth;
  logic [13:0] post_limit;
  logic [13:0] ring_depth;
  logic [13:0] post_ptr;
  logic [13:0] post_end;

  // Functional mode
  botley_core u_core (
    .fclk(fclk),
    .fb_data(fb_data),
    .fb_valid(fb_valid),
    .fb_addr(fb_addr),
    .fb_trig(fb_trig),
    .rst_n_pin(rst_n_pin),
    .sck(sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .freeze(freeze),
    .irq(irq),
    .armed(armed),
    .triggered(triggered),
    .test_mode_pin(1'b0),
    .scan_en_pin(1'b0)
  );

  // Start in reset
  // RST_N reaches the FCLK domain through two flip-flops without a reset, so it is held low for the first three
  // edges and the properties are judged once the domain's reset has acted.
  always_ff @(posedge fclk) begin
    if (start_count != 2'd3) start_count <= start_count + 2'd1;
    if (!u_core.rst_n) reset_done <= 1'b1;
  end

  always_comb if (start_count != 2'd3) assume (!rst_n_pin);

  // Pick up the pipeline
  assign commit = u_core.u_channels.commit_valid;
  assign stage = u_core.u_encoder.stage_valid;
  assign encode = u_core.u_encoder.encode_valid;
  assign held = u_core.u_packer.held;
  assign word = u_core.u_packer.pack_valid;
  assign drain_count = u_core.u_packer.drain_count;
  assign capturing = u_core.u_regs.capturing;
  assign frozen = u_core.u_regs.frozen;
  assign drained = u_core.u_regs.drained_status;
  assign arm = u_core.u_regs.arm;
  assign pre_depth = 14'(u_core.u_regs.pre_depth);
  assign post_limit = 14'(u_core.u_regs.post_limit);
  assign arm_delayed = u_core.u_allocator.arm_delayed;
  assign trig_valid = u_core.u_allocator.trig_valid;
  assign full_flag = u_core.u_allocator.full_flag;
  assign ring_depth = 14'(u_core.u_allocator.ring_depth);
  assign post_ptr = 14'(u_core.u_allocator.post_ptr);
  assign post_end = 14'(u_core.u_allocator.post_end);

  // Count the words still to come without a new commit
  // Each record in the commit, encoder and packer stages is taken as a full one (two halves).
  assign empty = !commit && !stage && !encode && !held && !word;
  assign pending = 4'(word) + (4'd2 * (4'(commit) + 4'(stage) + 4'(encode)) + 4'(held) + 4'd1) / 4'd2;

  // No write at POST_LIMIT
  always_comb begin
    if (reset_done) assert (!u_core.u_allocator.blocked);
    if (reset_done) assert (!u_core.u_regs.error_overrun);
  end

  // Strengthen the induction
  // The proof needs these invariants of the capture state and the pipeline. The bounded run that looks for a
  // counterexample leaves them out, so that it stops at the blocked write itself.
`ifdef INDUCTION
  always_comb if (reset_done) begin
    assert (ring_depth + MARGIN <= post_end && post_end <= 14'(WORDS));
    assert (!arm_delayed || (capturing && empty && !trig_valid && pre_depth + MARGIN <= post_limit
                             && post_limit <= 14'(WORDS)));
    assert (!arm || (!capturing && drained));
    assert (!drained || (!capturing && empty));
    assert (capturing || frozen || empty);
    assert (!(capturing && frozen));
    assert (!capturing || drain_count == 2'd0);
    assert (!frozen || !commit);
    assert (!frozen || drain_count == 2'd0 || !stage);
    assert (!frozen || drain_count < 2'd2 || !encode);
    assert (!full_flag || trig_valid);
    assert (trig_valid || post_ptr == 14'd0);
    assert (!u_core.u_allocator.overrun);
    assert (!trig_valid || full_flag || !capturing || post_ptr + MARGIN <= post_end);
    assert (!trig_valid || !(full_flag || !capturing) || post_ptr + 14'(pending) <= post_end);
  end
`endif

  // Reach the end of the post region
  always_comb cover (trig_valid && full_flag && drained && post_ptr == post_end);

endmodule
