// Node statistics: dark minimum, luma sum and brightest pixel, merged line by line in the ST memory.
module dhz_stats
  import dhz_pkg::dhz_cfg_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // LUMA STREAM (r2)
  input  logic        lu_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        lu_sof,
  input  logic        lu_eol,
  input  logic        lu_pass,
  input  dhz_cfg_t    cfg_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [29:0] lu_rgb,
  input  logic [10:0] lu_col,
  input  logic [9:0]  lu_line,
  input  logic [7:0]  luma,
  input  logic [9:0]  dark,
  input  logic        ev_frame_start,

  // ROW EVENTS
  output logic        row_ready,
  output logic [5:0]  row_index,

  // ST READ PORT
  input  logic        st_rd_req,
  input  logic [7:0]  st_rd_addr,
  output logic        st_rd_grant,
  output logic [63:0] st_rd_data
);

  // ENTRY LAYOUT
  typedef struct packed {
    logic [9:0]  dmin;
    logic [15:0] ysum;
    logic [7:0]  bright_y;
    logic [29:0] bright_rgb;
  } entry_t;

  // SEGMENT POSITION
  logic        seg_start;
  logic        seg_close;
  logic        last_col;
  logic        first_line;
  logic        last_line;
  logic [6:0]  node_col;
  logic [5:0]  node_row;

  // a pixel belongs to the node 8 pixels ahead, rounded down to the grid
  assign node_col   = lu_col[10:4] + {6'd0, lu_col[3]};
  assign node_row   = lu_line[9:4] + {5'd0, lu_line[3]};
  assign last_col   = (lu_col == cfg_active.width - 11'd1);
  assign seg_start  = (lu_col[3:0] == 4'd8) || (lu_col == 11'd0);
  assign seg_close  = lu_valid && ((lu_col[3:0] == 4'd7) || last_col);
  assign first_line = (lu_line[3:0] == 4'd8) || (lu_line == 10'd0);
  assign last_line  = (lu_line[3:0] == 4'd7) || (lu_line == cfg_active.height - 10'd1);

  // SEGMENT ACCUMULATOR
  logic [9:0]  acc_dmin;
  logic [11:0] acc_ysum;
  logic [7:0]  acc_y;
  logic [29:0] acc_rgb;
  logic [9:0]  next_dmin;
  logic [11:0] next_ysum;
  logic [7:0]  next_y;
  logic [29:0] next_rgb;

  always_comb begin
    if (seg_start) begin
      next_dmin = dark;
      next_ysum = {4'd0, luma};
      next_y    = luma;
      next_rgb  = lu_rgb;
    end else begin
      next_dmin = (dark < acc_dmin) ? dark : acc_dmin;
      next_ysum = acc_ysum + {4'd0, luma};
      next_y    = acc_y;
      next_rgb  = acc_rgb;
      if (luma > acc_y) begin
        next_y   = luma;
        next_rgb = lu_rgb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lu_valid) begin
      acc_dmin <= next_dmin;
      acc_ysum <= next_ysum;
      acc_y    <= next_y;
      acc_rgb  <= next_rgb;
    end
  end

  // CLOSED SEGMENT
  entry_t      seg;
  logic [7:0]  seg_addr;
  logic        seg_first;
  logic        seg_last;
  logic [5:0]  seg_row;

  always_ff @(posedge clk) begin
    if (seg_close) begin
      seg.dmin       <= next_dmin;
      seg.ysum       <= {4'd0, next_ysum};
      seg.bright_y   <= next_y;
      seg.bright_rgb <= next_rgb;
      seg_addr       <= {node_row[0], node_col};
      seg_first      <= first_line;
      seg_row        <= node_row;
    end
  end

  // A frame start drops the row event of a segment still in flight, so a late event of the old
  // frame can never be taken for row 0 of the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_last <= 1'b0;
    end else if (ev_frame_start) begin
      seg_last <= 1'b0;
    end else if (seg_close) begin
      seg_last <= last_line && last_col;
    end
  end

  // MERGE PIPELINE
  // close -> read (or skip on the first line) -> dout -> capture -> merge -> write
  logic        seg_go;
  logic        read_wait;
  logic        merge_go;
  logic        write_go;
  logic        merge_first;
  logic        stats_read;
  entry_t      st_q;
  entry_t      merged;
  entry_t      wdata;

  assign stats_read = seg_go && !seg_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_go    <= 1'b0;
      read_wait <= 1'b0;
      merge_go  <= 1'b0;
      write_go  <= 1'b0;
      row_ready <= 1'b0;
      row_index <= '0;
    end else begin
      seg_go    <= seg_close;
      read_wait <= seg_go;
      merge_go  <= read_wait;
      write_go  <= merge_go;
      row_ready <= write_go && seg_last && !ev_frame_start;
      if (write_go) begin
        row_index <= seg_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_go) begin
      merge_first <= seg_first;
    end
  end

  // merge with the entry of the earlier lines, which wins a tie of the brightest pixel
  always_comb begin
    merged = seg;
    if (!merge_first) begin
      merged.dmin = (st_q.dmin < seg.dmin) ? st_q.dmin : seg.dmin;
      merged.ysum = st_q.ysum + seg.ysum;
      if (st_q.bright_y >= seg.bright_y) begin
        merged.bright_y   = st_q.bright_y;
        merged.bright_rgb = st_q.bright_rgb;
      end
    end
  end

  // The write word loads only in the merge cycle, so its clock is gated by
  // that cycle and its registers need no hold path.
  logic clk_merge;

  dhz_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge_go),
    .test_enable (test_enable),
    .gclk        (clk_merge)
  );

  always_ff @(posedge clk_merge) begin
    wdata <= merged;
  end

  // ST PORT
  // The statistics own the port in their read and write cycles, and a refinement read that
  // meets one of them is refused and asked again in the next cycle.
  logic        st_men;
  logic        st_ren;
  logic        st_wen;
  logic [7:0]  st_addr;
  logic [63:0] st_dout;

  assign st_rd_grant = st_rd_req && !stats_read && !write_go;
  assign st_wen      = write_go;
  assign st_ren      = stats_read || st_rd_grant;
  assign st_men      = st_wen || st_ren;
  assign st_addr     = (stats_read || write_go) ? seg_addr : st_rd_addr;

  dhz_sram_256x64 u_st (
    .clk  (clk),
    .men  (st_men),
    .wen  (st_wen),
    .ren  (st_ren),
    .addr (st_addr),
    .din  (wdata),
    .dout (st_dout)
  );

  // dout is captured every cycle with no logic in front, and the macro holds it between reads
  always_ff @(posedge clk) begin
    st_q <= st_dout;
  end

  assign st_rd_data = st_q;

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  // a segment closes only after the previous one has been written back
  a_segment_spacing: assert property (@(posedge clk)
    !rst_n || !seg_close || !(seg_go || read_wait || merge_go));

  // a statistics access is never refused: its read and write never meet, and no grant meets them
  a_stats_port: assert property (@(posedge clk)
    !rst_n || (!(stats_read && write_go) && !(st_rd_grant && (stats_read || write_go))));
  /* verilator lint_on SYNCASYNCNET */

endmodule
