// Input register, frame acceptance and format checks of the pixel stream.
module dhz_frame
  import dhz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PIXEL IN
  input  logic        vi_valid,
  input  logic        vi_sof,
  input  logic        vi_eol,
  input  logic [29:0] vi_rgb,

  // CONFIGURATION AND FLUSH STATE
  input  logic        cfg_fresh,
  input  dhz_cfg_t    cfg_pending,
  input  logic        flush_busy,
  input  logic        window_underrun,
  output dhz_cfg_t    cfg_active,

  // QUALIFIED PIXEL (S1)
  output logic        px_valid,
  output logic        px_sof,
  output logic        px_eol,
  output logic [29:0] px_rgb,
  output logic [10:0] px_col,
  output logic [9:0]  px_line,
  output logic        px_pass,

  // FRAME EVENTS
  output logic        ev_frame_start,
  output logic        ev_size_change,
  output logic        ev_frame_end,
  output logic        frame_clean,
  output logic [3:0]  err_event          // 0 line, 1 short, 2 early, 3 window
);

  // INPUT REGISTER (S0)
  logic        s0_valid;
  logic        s0_sof;
  logic        s0_eol;
  logic [29:0] s0_rgb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_sof   <= 1'b0;
      s0_eol   <= 1'b0;
      s0_rgb   <= '0;
    end else begin
      s0_valid <= vi_valid;
      s0_sof   <= vi_sof;
      s0_eol   <= vi_eol;
      s0_rgb   <= vi_rgb;
    end
  end

  // FRAME STATE
  logic        in_frame;                 // started, line H-1 not yet ended
  logic        dropping;                 // a line ran long, wait for the next sof
  logic [10:0] col;                      // position of the next pixel
  logic [9:0]  line;

  // ACCEPTANCE
  logic        start;
  logic        accept;
  logic [10:0] pixel_col;
  logic [9:0]  pixel_line;
  logic        last_col;
  logic        last_line;
  logic        line_end;
  logic        line_error;
  logic        long_line;
  logic        frame_end;
  logic        short_frame;
  logic        early_frame;
  logic        clean_next;
  logic        size_change;

  // A sof is taken only once the fresh configuration has reached the pending bank.
  assign start  = s0_valid & s0_sof & cfg_fresh;
  assign accept = start | (s0_valid & ~s0_sof & in_frame & ~dropping);

  assign pixel_col  = start ? 11'd0 : col;
  assign pixel_line = start ? 10'd0 : line;

  // The sof pixel is checked against the old bank, which is safe because
  // every legal width and height keeps column 0 and line 0 off the last one.
  assign last_col  = pixel_col == cfg_active.width - 11'd1;
  assign last_line = pixel_line == cfg_active.height - 10'd1;

  // FORMAT CHECKS
  assign line_end    = accept & (s0_eol | last_col);
  assign line_error  = accept & (s0_eol ^ last_col);
  assign long_line   = accept & last_col & ~s0_eol;
  assign frame_end   = line_end & last_line;
  assign short_frame = start & in_frame;
  assign early_frame = start & flush_busy;

  assign clean_next = start ? ~line_error : frame_clean & ~line_error & ~window_underrun;

  assign size_change = (cfg_pending.width != cfg_active.width) | (cfg_pending.height != cfg_active.height);

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      dropping    <= 1'b0;
      col         <= '0;
      line        <= '0;
      frame_clean <= 1'b0;
    end else begin
      if (accept) begin
        col  <= line_end ? 11'd0 : pixel_col + 11'd1;
        line <= line_end ? pixel_line + 10'd1 : pixel_line;
      end

      if (start) begin
        in_frame <= 1'b1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end

      if (start) begin
        dropping <= 1'b0;
      end else if (long_line) begin
        dropping <= 1'b1;
      end

      frame_clean <= clean_next;
    end
  end

  // ACTIVE BANK
  // The bank loads only at a frame start, so its clock is gated by the start
  // itself and its registers need no hold path.
  logic clk_active;

  dhz_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      cfg_active <= CFG_DEFAULT;
    end else begin
      cfg_active <= cfg_pending;
    end
  end

  // QUALIFIED PIXEL (S1)
  // The frame end event is raised only when line H-1 reaches column W-1. The statistics raise the
  // row event of the last node row only from that column, and the flush waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid       <= 1'b0;
      px_sof         <= 1'b0;
      px_eol         <= 1'b0;
      px_rgb         <= '0;
      px_col         <= '0;
      px_line        <= '0;
      px_pass        <= 1'b0;
      ev_frame_start <= 1'b0;
      ev_size_change <= 1'b0;
      ev_frame_end   <= 1'b0;
      err_event      <= '0;
    end else begin
      px_valid       <= accept;
      px_sof         <= start;
      px_eol         <= accept & s0_eol;
      px_rgb         <= s0_rgb;
      px_col         <= pixel_col;
      px_line        <= pixel_line;
      px_pass        <= ~clean_next;
      ev_frame_start <= start;
      ev_size_change <= start & size_change;
      ev_frame_end   <= frame_end & last_col;
      err_event      <= {window_underrun, early_frame, short_frame, line_error};
    end
  end

endmodule
