// Coefficient window: the two node rows around the current line, prefetched from the grid store.
module dhz_window #(
  parameter int WINDOW_DEPTH = 32      // 16 to 48 entries, a multiple of 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // QUALIFIED PIXEL (s1)
  input  logic        px_valid,
  input  logic        px_sof,
  input  logic        px_eol,
  input  logic [10:4] px_col,          // node column bits only
  input  logic [9:0]  px_line,

  // ACTIVE FRAME SIZE
  input  logic [10:5] width,
  input  logic [9:0]  height,

  // PREFETCH
  output logic        pf_valid,
  output logic [5:0]  pf_row,
  output logic [5:0]  pf_word,
  input  logic        pf_rvalid,
  input  logic [63:0] pf_data,

  // TAPS (r2)
  output logic [31:0] tap0,            // node (i, j)
  output logic [31:0] tap1,            // node (i+1, j)
  output logic [31:0] tap2,            // node (i, j+1)
  output logic [31:0] tap3,            // node (i+1, j+1)
  output logic        window_pass,
  output logic        window_underrun
);

  // SIZES
  function automatic int bits_for(int count);
    int result;
    result = 1;
    while ((1 << result) < count) begin
      result = result + 1;
    end
    return result;
  endfunction

  localparam int NODES     = WINDOW_DEPTH / 2;   // node columns of each row
  localparam int WORDS     = NODES / 2;          // store words of each row
  localparam int SLOT_BITS = bits_for(NODES);
  localparam int WORD_BITS = bits_for(WORDS);

  // Node column i lives in slot i mod NODES. The table keeps the decode a plain
  // lookup on the column register, also when NODES is not a power of two.
  typedef logic [127:0][SLOT_BITS-1:0] slot_table_t;

  function automatic slot_table_t slot_table();
    slot_table_t table_value;
    for (int i = 0; i < 128; i++) begin
      table_value[i] = SLOT_BITS'(i % NODES);
    end
    return table_value;
  endfunction

  localparam slot_table_t NODE_SLOT = slot_table();

  // ENTRIES
  logic [NODES-1:0][31:0] row0_node;             // node row j
  logic [NODES-1:0][31:0] row1_node;             // node row j + 1
  logic [NODES-1:0][31:0] row0_next;             // row0_node rotated by one slot
  logic [NODES-1:0][31:0] row1_next;

  for (genvar k = 0; k < NODES; k++) begin : g_rotate
    assign row0_next[k] = row0_node[(k + 1) % NODES];
    assign row1_next[k] = row1_node[(k + 1) % NODES];
  end

  // LINE STATE
  logic [9:0]           line_prep;               // line the window is filled for
  logic                 started;                 // a pixel of line_prep has been read
  logic                 resync;                  // line entered out of order
  logic                 pending;                 // refill requested
  logic                 failed;                  // underrun in this frame
  logic [6:0]           issued;                  // row words requested this line
  logic [6:0]           filled;                  // row words arrived this line
  logic [5:0]           base;                    // oldest word still needed
  logic [WORD_BITS-1:0] fill_slot;

  // DEMAND OF THE PIXEL AT S1
  logic [6:0]           column;
  logic [5:0]           need_word;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 mismatch;
  logic                 ready;
  logic                 report;

  assign column      = px_col[10:4];
  assign need_word   = 6'((column + 7'd1) >> 1);
  assign read_slot   = NODE_SLOT[column];
  assign mismatch    = (px_line != line_prep) | (px_sof & started);
  assign ready       = !pending & !mismatch & (filled > {need_word, 1'b1});
  assign report      = px_valid & !ready & !resync & !mismatch;

  // PREFETCH DECISION
  logic [6:0] limit;
  logic [6:0] room;
  logic       restart;
  logic       issue;

  assign limit     = {width + 6'd1, 1'b0};
  assign room      = {1'b0, base} + 7'(WORDS);
  assign restart   = pending & (issued == filled);
  assign issue     = !pending & (issued < limit) & ({1'b0, issued[6:1]} < room);

  // LINE TRACKING
  // A pixel whose line differs from the prepared one only follows a frame that
  // ended in error, and that frame's successor is never recovered. The window
  // then refills for the pixel's line without reporting an underrun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_prep <= '0;
      started   <= 1'b0;
      resync    <= 1'b0;
      pending   <= 1'b0;
    end else begin
      if (restart) begin
        pending <= 1'b0;
      end

      if (px_valid && px_eol) begin
        line_prep <= (px_line == height - 10'd1) ? 10'd0 : px_line + 10'd1;
        started   <= 1'b0;
        resync    <= 1'b0;
        pending   <= 1'b1;
      end else if (px_valid && mismatch) begin
        line_prep <= px_line;
        started   <= 1'b1;
        resync    <= 1'b1;
        pending   <= 1'b1;
      end else if (px_valid) begin
        started   <= 1'b1;
      end
    end
  end

  // FILL COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued    <= '0;
      filled    <= '0;
      base      <= '0;
      fill_slot <= '0;
    end else if (restart) begin
      issued    <= '0;
      filled    <= '0;
      base      <= '0;
      fill_slot <= '0;
    end else begin
      if (issue) begin
        issued <= issued + 7'd1;
      end

      if (pf_rvalid) begin
        filled <= filled + 7'd1;
      end

      if (pf_rvalid && filled[0]) begin
        fill_slot <= (fill_slot == WORD_BITS'(WORDS - 1)) ? '0 : fill_slot + 1'b1;
      end

      if (px_valid && !mismatch) begin
        base <= px_col[10:5];
      end
    end
  end

  // PREFETCH REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_row   <= '0;
      pf_word  <= '0;
    end else begin
      pf_valid <= issue;
      pf_row   <= line_prep[9:4] + {5'd0, issued[0]};
      pf_word  <= issued[6:1];
    end
  end

  // ENTRY WRITE
  // Words arrive in request order, row j first, so the low bit of the arrival
  // count picks the row. Each word of each row loads only when it arrives, so
  // it has a clock gate of its own and its registers need no hold path.
  for (genvar w = 0; w < WORDS; w++) begin : g_entry
    logic        arrive;
    logic        clk_row0;
    logic        clk_row1;
    logic [63:0] word0;
    logic [63:0] word1;

    assign arrive = pf_rvalid & (fill_slot == WORD_BITS'(w));

    dhz_clock_gate u_gate_row0 (
      .clk         (clk),
      .enable      (arrive & !filled[0]),
      .test_enable (test_enable),
      .gclk        (clk_row0)
    );

    dhz_clock_gate u_gate_row1 (
      .clk         (clk),
      .enable      (arrive & filled[0]),
      .test_enable (test_enable),
      .gclk        (clk_row1)
    );

    always_ff @(posedge clk_row0) begin
      word0 <= pf_data;
    end

    always_ff @(posedge clk_row1) begin
      word1 <= pf_data;
    end

    assign row0_node[2*w]   = word0[31:0];
    assign row0_node[2*w+1] = word0[63:32];
    assign row1_node[2*w]   = word1[31:0];
    assign row1_node[2*w+1] = word1[63:32];
  end

  // TAP READ
  always_ff @(posedge clk) begin
    tap0 <= row0_node[read_slot];
    tap1 <= row0_next[read_slot];
    tap2 <= row1_node[read_slot];
    tap3 <= row1_next[read_slot];
  end

  // UNDERRUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed          <= 1'b0;
      window_pass     <= 1'b0;
      window_underrun <= 1'b0;
    end else begin
      if (px_valid && px_sof) begin
        failed <= report;
      end else if (report) begin
        failed <= 1'b1;
      end

      window_pass     <= !ready | (failed & !(px_valid & px_sof));
      window_underrun <= report;
    end
  end

endmodule
