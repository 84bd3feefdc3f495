// Filtered atmospheric light and the frame-to-frame sequence of coefficient sets.
module dhz_airlight
  import dhz_pkg::dhz_cfg_t, dhz_pkg::AMIN;
(
  input  logic        clk,                // clk_grid
  input  logic        rst_n,
  input  logic        ev_frame_start,
  input  logic        ev_size_change,
  input  logic        frame_clean,
  input  logic        meas_valid,
  input  logic [29:0] meas_rgb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dhz_cfg_t    cfg_active,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [29:0] a_ref,
  output logic [29:0] a_rec,
  output logic [29:0] af,
  output logic        af_valid,
  output logic        recovering
);

  localparam logic [9:0]  LIGHT_MIN = 10'(AMIN);
  localparam logic [29:0] LIGHT_MIN_RGB = {LIGHT_MIN, LIGHT_MIN, LIGHT_MIN};

  // FILTER PIPELINE
  // The next Af = max(AMIN, Af + ((Am - Af) * ALPHA + 128) / 256) is formed one channel a cycle
  // while the refinement runs, from the measured light the refinement holds steady during its
  // flush, so meas_valid only has to load it.
  logic [1:0]         channel;
  logic [1:0]         channel_mul;
  logic [1:0]         channel_sum;
  logic signed [10:0] diff;
  logic signed [19:0] product;
  logic [29:0]        candidate;
  logic [9:0]         meas_ch;
  logic [9:0]         af_ch;
  logic [9:0]         af_sum_ch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]        sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]         filtered;

  always_comb begin
    unique case (channel)
      2'd0:    meas_ch = meas_rgb[29:20];
      2'd1:    meas_ch = meas_rgb[19:10];
      default: meas_ch = meas_rgb[9:0];
    endcase
    unique case (channel)
      2'd0:    af_ch = af[29:20];
      2'd1:    af_ch = af[19:10];
      default: af_ch = af[9:0];
    endcase
    unique case (channel_sum)
      2'd0:    af_sum_ch = af[29:20];
      2'd1:    af_sum_ch = af[19:10];
      default: af_sum_ch = af[9:0];
    endcase
  end

  assign sum      = {2'b00, af_sum_ch, 8'd128} + 20'(product);
  assign filtered = (sum[17:8] < LIGHT_MIN) ? LIGHT_MIN : sum[17:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel     <= '0;
      channel_mul <= '0;
      channel_sum <= '0;
    end else begin
      channel     <= (channel == 2'd2) ? 2'd0 : channel + 2'd1;
      channel_mul <= channel;
      channel_sum <= channel_mul;
    end
  end

  always_ff @(posedge clk) begin
    diff    <= $signed({1'b0, meas_ch}) - $signed({1'b0, af_ch});
    product <= diff * $signed({1'b0, cfg_active.alpha});
    unique case (channel_sum)
      2'd0:    candidate[29:20] <= filtered;
      2'd1:    candidate[19:10] <= filtered;
      default: candidate[9:0]   <= filtered;
    endcase
  end

  // FIRST LIGHT
  logic [29:0] meas_floor;

  assign meas_floor[29:20] = (meas_rgb[29:20] < LIGHT_MIN) ? LIGHT_MIN : meas_rgb[29:20];
  assign meas_floor[19:10] = (meas_rgb[19:10] < LIGHT_MIN) ? LIGHT_MIN : meas_rgb[19:10];
  assign meas_floor[9:0]   = (meas_rgb[9:0]   < LIGHT_MIN) ? LIGHT_MIN : meas_rgb[9:0];

  // FRAME SEQUENCE
  // ref_valid: the running frame started with a light. set_done: its coefficient set is whole.
  logic ref_valid;
  logic set_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      af         <= '0;
      af_valid   <= 1'b0;
      a_ref      <= LIGHT_MIN_RGB;
      a_rec      <= LIGHT_MIN_RGB;
      ref_valid  <= 1'b0;
      set_done   <= 1'b0;
      recovering <= 1'b0;
    end else if (ev_frame_start) begin
      // a measurement in the frame start cycle came too late for this frame and is dropped
      a_rec    <= a_ref;
      set_done <= 1'b0;
      if (ev_size_change) begin
        af         <= '0;
        af_valid   <= 1'b0;
        a_ref      <= LIGHT_MIN_RGB;
        ref_valid  <= 1'b0;
        recovering <= 1'b0;
      end else begin
        a_ref      <= af_valid ? af : LIGHT_MIN_RGB;
        ref_valid  <= af_valid;
        recovering <= set_done && cfg_active.enable;
      end
    end else if (meas_valid && frame_clean) begin
      af       <= af_valid ? candidate : meas_floor;
      af_valid <= 1'b1;
      set_done <= ref_valid;
    end
  end

endmodule
