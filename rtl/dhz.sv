// Haze-removal engine: statistics, grid refinement and per-pixel recovery.
module dhz #(
  parameter int WINDOW_DEPTH = 16
) (
  // PIXEL CLOCK
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL IN (west)
  input  logic        vi_valid,
  input  logic        vi_sof,
  input  logic        vi_eol,
  input  logic [29:0] vi_rgb,

  // PIXEL OUT (east)
  output logic        vo_valid,
  output logic        vo_sof,
  output logic        vo_eol,
  output logic [29:0] vo_rgb,

  // APB (south)
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST (south)
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  import dhz_pkg::*;

  // RESETS
  logic rst_clk_n;
  logic rst_pclk_n;

  dhz_reset_sync u_rst_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_clk_n)
  );

  dhz_reset_sync u_rst_pclk (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (rst_pclk_n)
  );

  // CLOCK GATES
  logic clk_grid;
  logic clk_pix;
  logic test_enable;
  logic grid_enable;
  logic pix_enable;

  logic grid_busy;
  logic row_ready;
  logic ev_frame_start;
  logic ev_frame_end;
  logic lu_valid;
  logic pix_busy;

  assign test_enable = scan_en | test_mode;
  assign grid_enable = grid_busy | row_ready | ev_frame_start | ev_frame_end;
  assign pix_enable  = lu_valid | pix_busy;

  dhz_clock_gate u_gate_grid (
    .clk         (clk),
    .enable      (grid_enable),
    .test_enable (test_enable),
    .gclk        (clk_grid)
  );

  dhz_clock_gate u_gate_pix (
    .clk         (clk),
    .enable      (pix_enable),
    .test_enable (test_enable),
    .gclk        (clk_pix)
  );

  // CONFIGURATION AND STATUS
  dhz_cfg_t    cfg_registers;
  dhz_cfg_t    cfg_pending;
  dhz_cfg_t    cfg_active;
  logic        cfg_fresh;
  logic        commit;
  logic        transfer_idle;
  logic        transfer_busy;
  logic        clk_alive;
  logic        clk_ready;
  logic [3:0]  errors_clear;
  dhz_status_t status;
  dhz_status_t status_live;

  dhz_apb u_apb (
    .pclk          (pclk),
    .rst_n         (rst_pclk_n),
    .test_enable   (test_enable),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .cfg           (cfg_registers),
    .commit        (commit),
    .transfer_idle (transfer_idle),
    .clk_alive     (clk_alive),
    .busy          (transfer_busy),
    .clk_ready     (clk_ready),
    .status        (status),
    .errors_clear  (errors_clear)
  );

  dhz_cdc u_cdc (
    .pclk          (pclk),
    .prst_n        (rst_pclk_n),
    .cfg_registers (cfg_registers),
    .commit        (commit),
    .errors_clear  (errors_clear),
    .transfer_idle (transfer_idle),
    .busy          (transfer_busy),
    .clk_alive     (clk_alive),
    .clk_ready     (clk_ready),
    .status        (status),
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .test_enable   (test_enable),
    .status_live   (status_live),
    .cfg_pending   (cfg_pending),
    .cfg_fresh     (cfg_fresh)
  );

  // FRAME CONTROL
  logic        px_valid;
  logic        px_sof;
  logic        px_eol;
  logic [29:0] px_rgb;
  logic [10:0] px_col;
  logic [9:0]  px_line;
  logic        px_pass;
  logic        ev_size_change;
  logic        frame_clean;
  logic [3:0]  err_event;
  logic        flush_busy;
  logic        window_underrun;

  dhz_frame u_frame (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .test_enable     (test_enable),
    .vi_valid        (vi_valid),
    .vi_sof          (vi_sof),
    .vi_eol          (vi_eol),
    .vi_rgb          (vi_rgb),
    .cfg_fresh       (cfg_fresh),
    .cfg_pending     (cfg_pending),
    .flush_busy      (flush_busy),
    .window_underrun (window_underrun),
    .cfg_active      (cfg_active),
    .px_valid        (px_valid),
    .px_sof          (px_sof),
    .px_eol          (px_eol),
    .px_rgb          (px_rgb),
    .px_col          (px_col),
    .px_line         (px_line),
    .px_pass         (px_pass),
    .ev_frame_start  (ev_frame_start),
    .ev_size_change  (ev_size_change),
    .ev_frame_end    (ev_frame_end),
    .frame_clean     (frame_clean),
    .err_event       (err_event)
  );

  // LUMA AND DARK
  logic        lu_sof;
  logic        lu_eol;
  logic [29:0] lu_rgb;
  logic [10:0] lu_col;
  logic [9:0]  lu_line;
  logic        lu_pass;
  logic [7:0]  luma;
  logic [9:0]  dark;

  dhz_luma u_luma (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .px_valid (px_valid),
    .px_sof   (px_sof),
    .px_eol   (px_eol),
    .px_rgb   (px_rgb),
    .px_col   (px_col),
    .px_line  (px_line),
    .px_pass  (px_pass),
    .lu_valid (lu_valid),
    .lu_sof   (lu_sof),
    .lu_eol   (lu_eol),
    .lu_rgb   (lu_rgb),
    .lu_col   (lu_col),
    .lu_line  (lu_line),
    .lu_pass  (lu_pass),
    .luma     (luma),
    .dark     (dark)
  );

  // STATISTICS
  logic [5:0]  row_index;
  logic        st_rd_req;
  logic [7:0]  st_rd_addr;
  logic        st_rd_grant;
  logic [63:0] st_rd_data;

  dhz_stats u_stats (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .test_enable    (test_enable),
    .lu_valid       (lu_valid),
    .lu_sof         (lu_sof),
    .lu_eol         (lu_eol),
    .lu_pass        (lu_pass),
    .cfg_active     (cfg_active),
    .lu_rgb         (lu_rgb),
    .lu_col         (lu_col),
    .lu_line        (lu_line),
    .luma           (luma),
    .dark           (dark),
    .ev_frame_start (ev_frame_start),
    .row_ready      (row_ready),
    .row_index      (row_index),
    .st_rd_req      (st_rd_req),
    .st_rd_addr     (st_rd_addr),
    .st_rd_grant    (st_rd_grant),
    .st_rd_data     (st_rd_data)
  );

  // REFINEMENT AND LIGHT
  logic        wr_valid;
  logic [5:0]  wr_row;
  logic [5:0]  wr_word;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        meas_valid;
  logic [29:0] meas_rgb;
  logic [29:0] a_ref;
  logic [29:0] a_rec;
  logic [29:0] af;
  logic        af_valid;
  logic        recovering;

  dhz_refine u_refine (
    .clk            (clk_grid),
    .rst_n          (rst_clk_n),
    .cfg_active     (cfg_active),
    .ev_frame_start (ev_frame_start),
    .ev_frame_end   (ev_frame_end),
    .row_ready      (row_ready),
    .row_index      (row_index),
    .a_ref          (a_ref),
    .st_rd_req      (st_rd_req),
    .st_rd_addr     (st_rd_addr),
    .st_rd_grant    (st_rd_grant),
    .st_rd_data     (st_rd_data),
    .wr_valid       (wr_valid),
    .wr_row         (wr_row),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .meas_valid     (meas_valid),
    .meas_rgb       (meas_rgb),
    .flush_busy     (flush_busy),
    .grid_busy      (grid_busy)
  );

  dhz_airlight u_airlight (
    .clk            (clk_grid),
    .rst_n          (rst_clk_n),
    .ev_frame_start (ev_frame_start),
    .ev_size_change (ev_size_change),
    .frame_clean    (frame_clean),
    .meas_valid     (meas_valid),
    .meas_rgb       (meas_rgb),
    .cfg_active     (cfg_active),
    .a_ref          (a_ref),
    .a_rec          (a_rec),
    .af             (af),
    .af_valid       (af_valid),
    .recovering     (recovering)
  );

  // GRID STORE AND WINDOW
  logic        pf_valid;
  logic [5:0]  pf_row;
  logic [5:0]  pf_word;
  logic        pf_rvalid;
  logic [63:0] pf_data;
  logic [31:0] tap0;
  logic [31:0] tap1;
  logic [31:0] tap2;
  logic [31:0] tap3;
  logic        window_pass;

  dhz_grid_store u_store (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .test_enable (test_enable),
    .pf_valid    (pf_valid),
    .pf_row      (pf_row),
    .pf_word     (pf_word),
    .pf_rvalid   (pf_rvalid),
    .pf_data     (pf_data),
    .wr_valid    (wr_valid),
    .wr_row      (wr_row),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready)
  );

  dhz_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .test_enable     (test_enable),
    .px_valid        (px_valid),
    .px_sof          (px_sof),
    .px_eol          (px_eol),
    .px_col          (px_col[10:4]),
    .px_line         (px_line),
    .width           (cfg_active.width[10:5]),
    .height          (cfg_active.height),
    .pf_valid        (pf_valid),
    .pf_row          (pf_row),
    .pf_word         (pf_word),
    .pf_rvalid       (pf_rvalid),
    .pf_data         (pf_data),
    .tap0            (tap0),
    .tap1            (tap1),
    .tap2            (tap2),
    .tap3            (tap3),
    .window_pass     (window_pass),
    .window_underrun (window_underrun)
  );

  // UPSAMPLE AND RECOVER
  logic        us_valid;
  logic        us_sof;
  logic        us_eol;
  logic        us_pass;
  logic [29:0] us_rgb;
  logic [15:0] us_weight_sum;
  logic [27:0] us_denominator;
  logic        us_busy;

  dhz_upsample u_upsample (
    .clk_pix        (clk_pix),
    .rst_n          (rst_clk_n),
    .lu_valid       (lu_valid),
    .lu_sof         (lu_sof),
    .lu_eol         (lu_eol),
    .lu_rgb         (lu_rgb),
    .fraction_x     (lu_col[3:0]),
    .fraction_y     (lu_line[3:0]),
    .lu_pass        (lu_pass),
    .luma           (luma),
    .tap0           (tap0),
    .tap1           (tap1),
    .tap2           (tap2),
    .tap3           (tap3),
    .window_pass    (window_pass),
    .recovering     (recovering),
    .range_table    (cfg_active.range_table),
    .t0             (cfg_active.t0),
    .us_valid       (us_valid),
    .us_sof         (us_sof),
    .us_eol         (us_eol),
    .us_pass        (us_pass),
    .us_rgb         (us_rgb),
    .us_weight_sum  (us_weight_sum),
    .us_denominator (us_denominator),
    .us_busy        (us_busy)
  );

  dhz_recover u_recover (
    .clk            (clk),
    .clk_pix        (clk_pix),
    .rst_n          (rst_clk_n),
    .lu_valid       (lu_valid),
    .lu_sof         (lu_sof),
    .recovering     (recovering),
    .a_rec          (a_rec),
    .us_valid       (us_valid),
    .us_sof         (us_sof),
    .us_eol         (us_eol),
    .us_pass        (us_pass),
    .us_rgb         (us_rgb),
    .us_weight_sum  (us_weight_sum),
    .us_denominator (us_denominator),
    .us_busy        (us_busy),
    .pix_busy       (pix_busy),
    .vo_valid       (vo_valid),
    .vo_sof         (vo_sof),
    .vo_eol         (vo_eol),
    .vo_rgb         (vo_rgb)
  );

  // STATUS COLLECTION
  logic [31:0] frame_count;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      frame_count <= '0;
    end else if (ev_frame_start) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  assign status_live.recovering  = recovering;
  assign status_live.af_valid    = af_valid;
  assign status_live.frame_count = frame_count;
  assign status_live.airlight    = af;
  assign status_live.errors      = err_event;

  // SCAN
  // Chains are stitched after synthesis, so the outputs stand tied low here.
  logic [9:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
