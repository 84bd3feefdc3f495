`timescale 1ns/1ps

module dhz_monitor_tb;

  localparam int LATENCY      = 18;
  localparam int EVENT_MARGIN = 4;         // cycles a frame start or light update may keep the grid clock on
  localparam int FIRST_ROW    = 8;         // lines of node row 0

  dhz_tb bench ();

  // MODE
  logic functional;
  logic in_reset;
  int   cycle;

  assign functional = !bench.test_mode && !bench.scan_en;
  assign in_reset   = !bench.dut.rst_clk_n;
  assign cycle      = bench.cycle;

  // GRID SIZE
  logic [7:0] columns;                     // NX
  logic [7:0] rows;                        // NY

  assign columns = 8'(bench.dut.cfg_active.width >> 4) + 8'd1;
  assign rows    = 8'(bench.dut.cfg_active.height >> 4) + 8'd1;

  // GATED CLOCK EDGES
  int grid_edges;
  int pix_edges;
  int grid_seen;
  int pix_seen;

  initial begin
    grid_edges = 0;
    pix_edges = 0;
  end

  always @(posedge bench.dut.clk_grid) grid_edges++;
  always @(posedge bench.dut.clk_pix) pix_edges++;

  // GRID CLOCK
  // The refinement has no work from a frame start until node row 0 completes, and none from the
  // light update at the end of the flush until the next frame start. Edges are counted on the gated
  // clock and judged at the following falling edge of clk against the state of the cycle before.
  logic grid_quiet;
  logic grid_quiet_before;
  int   grid_wait;
  int   frame_lines;
  bit   first_row;
  int   quiet_cycles;
  int   grid_faults;

  // PIXEL CLOCK
  // A pixel accepted at s1 occupies r3 to r16 within the next LATENCY cycles, so the pixel clock
  // is stopped once LATENCY cycles have passed without one.
  logic pix_quiet_before;
  int   since_pixel;
  int   pix_faults;

  initial begin
    grid_seen = 0;
    pix_seen = 0;
    grid_quiet = 1'b0;
    grid_quiet_before = 1'b0;
    grid_wait = -1;
    frame_lines = 0;
    first_row = 1'b0;
    quiet_cycles = 0;
    grid_faults = 0;
    pix_quiet_before = 1'b0;
    since_pixel = LATENCY;
    pix_faults = 0;
  end

  always @(negedge bench.clk) begin
    string window;
    if (functional && grid_quiet_before && grid_edges != grid_seen && grid_faults < 3) begin
      grid_faults++;
      window = first_row ? "before node row 0 completes" : "after the light update";
      bench.fail($sformatf("grid clock edge in cycle %0d, where the refinement has no work (%s)", cycle, window));
    end
    if (functional && pix_quiet_before && pix_edges != pix_seen && pix_faults < 3) begin
      pix_faults++;
      bench.fail($sformatf("pixel clock edge in cycle %0d, %0d cycles after the last pixel", cycle, since_pixel));
    end
    grid_seen = grid_edges;
    pix_seen = pix_edges;

    // grid state of this cycle
    if (in_reset) begin
      grid_quiet = 1'b0;
      grid_wait = -1;
      first_row = 1'b0;
    end else if (bench.dut.ev_frame_start) begin
      grid_quiet = 1'b0;
      grid_wait = EVENT_MARGIN;
      frame_lines = 0;
      first_row = 1'b1;
    end else if (bench.dut.meas_valid) begin
      grid_quiet = 1'b0;
      grid_wait = EVENT_MARGIN;
      first_row = 1'b0;
    end else begin
      if (bench.dut.px_valid && bench.dut.px_eol) frame_lines++;
      if (first_row && frame_lines >= FIRST_ROW) begin
        grid_quiet = 1'b0;
        grid_wait = -1;
        first_row = 1'b0;
      end
      if (grid_wait > 0) grid_wait--;
      else if (grid_wait == 0) grid_quiet = 1'b1;
    end
    if (grid_quiet) quiet_cycles++;
    grid_quiet_before = grid_quiet;

    // pixel state of this cycle
    if (bench.dut.px_valid) since_pixel = 0;
    else if (since_pixel < LATENCY) since_pixel++;
    pix_quiet_before = since_pixel >= LATENCY;
  end

  // SRAM PORTS
  int st_reads;
  int st_writes;
  int rb0_reads;
  int rb0_writes;
  int rb1_reads;
  int rb1_writes;
  int unused_reads [5];
  int unused_writes [5];
  logic size_moves;

  assign size_moves = bench.dut.ev_frame_start;

  dhz_sram_monitor #(.NAME("ST"), .ADDR_BITS(8), .COLUMNS(1)) m_st (
    .clk (bench.dut.u_stats.u_st.u_macro.A_CLK), .men (bench.dut.u_stats.u_st.u_macro.A_MEN),
    .wen (bench.dut.u_stats.u_st.u_macro.A_WEN), .ren (bench.dut.u_stats.u_st.u_macro.A_REN),
    .addr (bench.dut.u_stats.u_st.u_macro.A_ADDR), .in_reset (in_reset), .columns (columns),
    .exempt (size_moves), .reads (st_reads), .writes (st_writes));

  dhz_sram_monitor #(.NAME("RB0"), .ADDR_BITS(8), .COLUMNS(1)) m_rb0 (
    .clk (bench.dut.u_refine.u_rb0.u_macro.A_CLK), .men (bench.dut.u_refine.u_rb0.u_macro.A_MEN),
    .wen (bench.dut.u_refine.u_rb0.u_macro.A_WEN), .ren (bench.dut.u_refine.u_rb0.u_macro.A_REN),
    .addr (bench.dut.u_refine.u_rb0.u_macro.A_ADDR), .in_reset (in_reset), .columns (columns),
    .exempt (size_moves), .reads (rb0_reads), .writes (rb0_writes));

  dhz_sram_monitor #(.NAME("RB1"), .ADDR_BITS(8), .COLUMNS(1)) m_rb1 (
    .clk (bench.dut.u_refine.u_rb1.u_macro.A_CLK), .men (bench.dut.u_refine.u_rb1.u_macro.A_MEN),
    .wen (bench.dut.u_refine.u_rb1.u_macro.A_WEN), .ren (bench.dut.u_refine.u_rb1.u_macro.A_REN),
    .addr (bench.dut.u_refine.u_rb1.u_macro.A_ADDR), .in_reset (in_reset), .columns (columns),
    .exempt (size_moves), .reads (rb1_reads), .writes (rb1_writes));

  dhz_sram_monitor #(.NAME("GS0"), .ADDR_BITS(9)) m_gs0 (
    .clk (bench.dut.u_store.u_gs0.u_macro.A_CLK), .men (bench.dut.u_store.u_gs0.u_macro.A_MEN),
    .wen (bench.dut.u_store.u_gs0.u_macro.A_WEN), .ren (bench.dut.u_store.u_gs0.u_macro.A_REN),
    .addr (bench.dut.u_store.u_gs0.u_macro.A_ADDR), .in_reset (in_reset), .columns (columns),
    .exempt (size_moves), .reads (unused_reads[0]), .writes (unused_writes[0]));

  dhz_sram_monitor #(.NAME("GS1"), .ADDR_BITS(9)) m_gs1 (
    .clk (bench.dut.u_store.u_gs1.u_macro.A_CLK), .men (bench.dut.u_store.u_gs1.u_macro.A_MEN),
    .wen (bench.dut.u_store.u_gs1.u_macro.A_WEN), .ren (bench.dut.u_store.u_gs1.u_macro.A_REN),
    .addr (bench.dut.u_store.u_gs1.u_macro.A_ADDR), .in_reset (in_reset), .columns (columns),
    .exempt (size_moves), .reads (unused_reads[1]), .writes (unused_writes[1]));

  dhz_sram_monitor #(.NAME("GS2"), .ADDR_BITS(9)) m_gs2 (
    .clk (bench.dut.u_store.u_gs2.u_macro.A_CLK), .men (bench.dut.u_store.u_gs2.u_macro.A_MEN),
    .wen (bench.dut.u_store.u_gs2.u_macro.A_WEN), .ren (bench.dut.u_store.u_gs2.u_macro.A_REN),
    .addr (bench.dut.u_store.u_gs2.u_macro.A_ADDR), .in_reset (in_reset), .columns (columns),
    .exempt (size_moves), .reads (unused_reads[2]), .writes (unused_writes[2]));

  dhz_sram_monitor #(.NAME("GS3"), .ADDR_BITS(9)) m_gs3 (
    .clk (bench.dut.u_store.u_gs3.u_macro.A_CLK), .men (bench.dut.u_store.u_gs3.u_macro.A_MEN),
    .wen (bench.dut.u_store.u_gs3.u_macro.A_WEN), .ren (bench.dut.u_store.u_gs3.u_macro.A_REN),
    .addr (bench.dut.u_store.u_gs3.u_macro.A_ADDR), .in_reset (in_reset), .columns (columns),
    .exempt (size_moves), .reads (unused_reads[3]), .writes (unused_writes[3]));

  dhz_sram_monitor #(.NAME("GS4"), .ADDR_BITS(9)) m_gs4 (
    .clk (bench.dut.u_store.u_gs4.u_macro.A_CLK), .men (bench.dut.u_store.u_gs4.u_macro.A_MEN),
    .wen (bench.dut.u_store.u_gs4.u_macro.A_WEN), .ren (bench.dut.u_store.u_gs4.u_macro.A_REN),
    .addr (bench.dut.u_store.u_gs4.u_macro.A_ADDR), .in_reset (in_reset), .columns (columns),
    .exempt (size_moves), .reads (unused_reads[4]), .writes (unused_writes[4]));

  // ROW BUFFERS PER FRAME
  // Every node row writes each node once to RB0 (L and P) and once to RB1 (a and b9), and the box
  // means read each node twice from each buffer. Counts are judged at the light update, which only
  // a whole flush reaches.
  int rb0_reads_start;
  int rb0_writes_start;
  int rb1_reads_start;
  int rb1_writes_start;
  int frames_counted;

  initial frames_counted = 0;

  always @(posedge bench.clk) begin
    int nodes;
    int counts [4];
    if (in_reset || bench.dut.ev_frame_start) begin
      rb0_reads_start = rb0_reads;
      rb0_writes_start = rb0_writes;
      rb1_reads_start = rb1_reads;
      rb1_writes_start = rb1_writes;
    end else if (bench.dut.meas_valid) begin
      nodes = columns * rows;
      counts = '{rb0_writes - rb0_writes_start, rb0_reads - rb0_reads_start,
                 rb1_writes - rb1_writes_start, rb1_reads - rb1_reads_start};
      if (counts[0] != nodes || counts[1] != 2 * nodes || counts[2] != nodes || counts[3] != 2 * nodes)
        bench.fail($sformatf("row buffers of a %0d x %0d grid: RB0 %0d writes %0d reads, RB1 %0d writes %0d reads, expected %0d and %0d",
                             columns, rows, counts[0], counts[1], counts[2], counts[3], nodes, 2 * nodes));
      frames_counted++;
      $display("NOTE monitors at cycle %0d: row buffers %0d frames, grid clock quiet %0d cycles, ST %0d reads %0d writes",
               cycle, frames_counted, quiet_cycles, st_reads, st_writes);
    end
  end

  // WINDOW WRITES IN RESET
  // Sampled at the rising edge, where an entry write takes the strobe as it stood before the edge.
  always @(posedge bench.clk) begin
    if (in_reset && bench.dut.pf_rvalid)
      bench.fail($sformatf("coefficient window written in cycle %0d while the clk side is in reset", cycle));
  end

  // WINDOW REACH
  // The window keeps WINDOW_DEPTH / 4 store words of each row, starting at the word of the last
  // pixel that read its taps, or at word 0 before the first pixel of a line. A request for a word
  // beyond that reach would replace one that the last pixel read, before any later pixel is known.
  int words;
  int last_word;
  int last_word_before;

  assign words = bench.dut.WINDOW_DEPTH / 4;

  initial begin
    last_word = 0;
    last_word_before = 0;
  end

  always @(posedge bench.clk) begin
    if (bench.dut.pf_valid && int'(bench.dut.pf_word) > last_word_before + words - 1)
      bench.fail($sformatf("window requests word %0d of row %0d, beyond the reach of %0d words from word %0d",
                           bench.dut.pf_word, bench.dut.pf_row, words, last_word_before));
    last_word_before = last_word;
    if (in_reset) last_word = 0;
    else if (bench.dut.px_valid && bench.dut.px_eol) last_word = 0;
    else if (bench.dut.px_valid) last_word = int'(bench.dut.px_col[10:5]);
  end

  // DIVIDER OVERFLOW
  // The refinement's divider decides overflow in its first iteration, from the operands registered
  // at the start: the dividend's bits above the quotient width against the divisor. From the next
  // cycle until the following start, the flag must equal that compare. Overflow can leave the
  // quotient unchanged (the raw quotient then saturates too), so it is watched here, not at the
  // ports.
  localparam int DIV_QW = 12;
  bit expected_overflow;
  bit division_seen;
  int divisions;
  int overflows;
  int overflow_faults;

  initial begin
    division_seen = 1'b0;
    divisions = 0;
    overflows = 0;
    overflow_faults = 0;
  end

  always @(posedge bench.dut.u_refine.u_div.clk) begin
    if (in_reset) begin
      division_seen = 1'b0;
    end else if (bench.dut.u_refine.u_div.start) begin
      expected_overflow = 25'(bench.dut.u_refine.u_div.dividend[33:DIV_QW]) >= bench.dut.u_refine.u_div.divisor;
      division_seen = 1'b1;
      divisions++;
      if (expected_overflow) overflows++;
    end
  end

  always @(negedge bench.clk) begin
    if (functional && !in_reset && division_seen && bench.dut.u_refine.u_div.count != 4'(DIV_QW) &&
        bench.dut.u_refine.u_div.overflow !== expected_overflow && overflow_faults < 3) begin
      overflow_faults++;
      bench.fail($sformatf("divider overflow flag %0b in cycle %0d, count %0d, where its operands give %0b",
                           bench.dut.u_refine.u_div.overflow, cycle, bench.dut.u_refine.u_div.count,
                           expected_overflow));
    end
  end

  always @(posedge bench.clk) begin
    if (!in_reset && bench.dut.meas_valid)
      $display("NOTE monitors at cycle %0d: %0d divisions, %0d with overflow", cycle, divisions, overflows);
  end

endmodule

module dhz_sram_monitor #(
  parameter string NAME      = "",
  parameter int    ADDR_BITS = 8,
  parameter bit    COLUMNS   = 1'b0        // the low seven address bits are a node column
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic                 in_reset,
  input  logic [7:0]           columns,
  input  logic                 exempt,
  output int                   reads,
  output int                   writes
);

  int faults;

  initial begin
    reads = 0;
    writes = 0;
    faults = 0;
  end

  always @(posedge clk) begin
    if (men && faults < 3) begin
      if (wen && ren) begin
        faults++;
        dhz_monitor_tb.bench.fail($sformatf("%s read and write enabled in one access, address %0d", NAME, addr));
      end
      if (in_reset) begin
        faults++;
        dhz_monitor_tb.bench.fail($sformatf("%s accessed while the clk side is in reset", NAME));
      end
      if (COLUMNS && !exempt && {1'b0, addr[6:0]} >= columns) begin
        faults++;
        dhz_monitor_tb.bench.fail($sformatf("%s address %0d names column %0d of a grid of %0d columns", NAME, addr,
                                            addr[6:0], columns));
      end
    end
    if (men && ren && !wen) reads++;
    if (men && wen && !ren) writes++;
  end

endmodule
