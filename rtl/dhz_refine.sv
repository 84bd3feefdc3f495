// Grid refinement: raw transmission, guided filter and second box mean, one node row at a time.
module dhz_refine
  import dhz_pkg::dhz_cfg_t;
(
  input  logic        clk,                // clk_grid
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dhz_cfg_t    cfg_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ev_frame_start,
  input  logic        ev_frame_end,
  input  logic        row_ready,
  input  logic [5:0]  row_index,
  input  logic [29:0] a_ref,

  // ST READ PORT
  output logic        st_rd_req,
  output logic [7:0]  st_rd_addr,
  input  logic        st_rd_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] st_rd_data,         // the brightest luma is not used
  /* verilator lint_on UNUSEDSIGNAL */

  // STORE WRITE PORT
  output logic        wr_valid,
  output logic [5:0]  wr_row,
  output logic [5:0]  wr_word,
  output logic [63:0] wr_data,
  input  logic        wr_ready,

  // LIGHT AND STATUS
  output logic        meas_valid,
  output logic [29:0] meas_rgb,
  output logic        flush_busy,
  output logic        grid_busy
);

  // Every node step runs the same schedule of STEP cycles. Lane A reads the statistics of node
  // (k, v) and forms L and P, lane B runs the guided filter for node (k-2, v-1) and lane C the
  // second box mean for node (k-4, v-2). Each lane takes its newest column from the lane before
  // it as that lane left it at the end of the previous step. A product is used two cycles after
  // the phase that selects its operands.
  localparam int         STEP        = 38;
  localparam logic [5:0] PH_ST       = 6'd0;    // statistics read, waits for the grant
  localparam logic [5:0] PH_READ_UP  = 6'd1;
  localparam logic [5:0] PH_READ_MID = 6'd2;    // statistics data, divider start for P
  localparam logic [5:0] PH_CAP_UP   = 6'd3;
  localparam logic [5:0] PH_MID      = 6'd4;    // RB0 write
  localparam logic [5:0] PH_RB1_WR   = 6'd5;
  localparam logic [5:0] PH_SHIFT_C  = 6'd7;
  localparam logic [5:0] PH_SHIFT_B  = 6'd12;
  localparam logic [5:0] PH_SI_SI    = 6'd16;
  localparam logic [5:0] PH_SI_SP    = 6'd17;
  localparam logic [5:0] PH_OMEGA    = 6'd18;
  localparam logic [5:0] PH_EPS      = 6'd19;
  localparam logic [5:0] PH_P        = 6'd20;
  localparam logic [5:0] PH_DIV_A    = 6'd21;   // divider start for a
  localparam logic [5:0] PH_BF       = 6'd20;
  localparam logic [5:0] PH_AF       = 6'd28;
  localparam logic [5:0] PH_STORE    = 6'd29;   // store word, waits while the port is full
  localparam logic [5:0] PH_A        = 6'd34;
  localparam logic [5:0] PH_A_SI     = 6'd35;
  localparam logic [5:0] PH_B9       = 6'd37;

  // GRID SIZE
  logic [6:0] nx_last;                    // NX - 1
  logic [5:0] ny_last;                    // NY - 1
  logic [6:0] k_last;

  assign nx_last = cfg_active.width[10:4];
  assign ny_last = cfg_active.height[9:4];
  assign k_last  = nx_last + 7'd4;

  // STEP POSITION
  logic       running;
  logic       pending;
  logic       finishing;
  logic [5:0] phase;
  logic [6:0] k;
  logic [5:0] v;
  logic [5:0] next_row;

  // LANE ACTIVITY
  logic       a_on;
  logic       b_rows;
  logic       b_new;
  logic       b_on;
  logic       b_fresh;
  logic       b_top;
  logic       c_new;
  logic       c_on;
  logic       c_fresh;
  logic       c_top;
  logic       rb0_write;
  logic       rb1_write;
  logic [6:0] col_b;
  logic [6:0] col_c;
  logic [6:0] node_c;

  assign col_b     = k - 7'd1;
  assign col_c     = k - 7'd3;
  assign node_c    = k - 7'd4;

  // STALLS
  logic store_due;
  logic store_wait;
  logic store_issue;
  logic stall;
  logic step_end;
  logic row_end;
  logic row_hit;

  assign st_rd_req   = running && (phase == PH_ST) && a_on;
  assign st_rd_addr  = {v[0], k};
  assign store_due   = c_on && (node_c[0] || (node_c == nx_last));
  assign store_wait  = (phase == PH_STORE) && store_due && wr_valid && !wr_ready;
  assign stall       = (st_rd_req && !st_rd_grant) || store_wait;
  assign store_issue = running && (phase == PH_STORE) && store_due && !store_wait;
  assign step_end    = running && !stall && (phase == 6'(STEP - 1));
  assign row_end     = step_end && (k == k_last);
  assign row_hit     = row_ready && (row_index == next_row);

  // SEQUENCER
  logic       running_d;
  logic       pending_d;
  logic       finishing_d;
  logic [5:0] phase_d;
  logic [6:0] k_d;
  logic [5:0] v_d;
  logic [5:0] next_row_d;
  logic       flush_busy_d;
  logic       meas_valid_d;
  logic       wr_valid_d;

  always_comb begin
    running_d    = running;
    pending_d    = pending;
    finishing_d  = finishing;
    phase_d      = phase;
    k_d          = k;
    v_d          = v;
    next_row_d   = next_row;
    flush_busy_d = flush_busy;
    meas_valid_d = 1'b0;

    if (running && !stall) begin
      if (phase == 6'(STEP - 1)) begin
        phase_d = '0;
        k_d     = k + 7'd1;
      end else begin
        phase_d = phase + 6'd1;
      end
    end

    // rows NY-1, NY and NY+1 run back to back as the flush
    if (row_end) begin
      k_d = '0;
      if (v == ny_last + 6'd2) begin
        running_d   = 1'b0;
        finishing_d = 1'b1;
      end else if (v >= ny_last) begin
        v_d = v + 6'd1;
      end else if (pending || row_hit) begin
        v_d        = v + 6'd1;
        next_row_d = v + 6'd2;
        pending_d  = 1'b0;
      end else begin
        running_d = 1'b0;
      end
    end else if (running && row_hit) begin
      pending_d = 1'b1;
    end

    if (!running && !finishing && row_hit) begin
      running_d  = 1'b1;
      v_d        = row_index;
      k_d        = '0;
      phase_d    = '0;
      next_row_d = row_index + 6'd1;
    end

    if ((running_d && (v_d >= ny_last)) || (ev_frame_end && (next_row == ny_last))) begin
      flush_busy_d = 1'b1;
    end

    // the flush ends once the last store word has been taken
    if (finishing && (!wr_valid || wr_ready)) begin
      finishing_d  = 1'b0;
      meas_valid_d = 1'b1;
      flush_busy_d = 1'b0;
    end

    // a frame start abandons the work of the old frame
    if (ev_frame_start) begin
      running_d    = 1'b0;
      pending_d    = 1'b0;
      finishing_d  = 1'b0;
      phase_d      = '0;
      next_row_d   = '0;
      flush_busy_d = 1'b0;
      meas_valid_d = 1'b0;
    end
  end

  always_comb begin
    if (ev_frame_start) begin
      wr_valid_d = 1'b0;
    end else if (store_issue) begin
      wr_valid_d = 1'b1;
    end else if (wr_ready) begin
      wr_valid_d = 1'b0;
    end else begin
      wr_valid_d = wr_valid;
    end
  end

  // The lane flags are registered from the next step position, so they follow k and v without
  // the compares in every datapath select. Only the first cycle of a frame sees the size of the
  // old frame, and its work is abandoned in that cycle.
  logic next_b_rows;

  assign next_b_rows = (v_d != 6'd0) && (v_d <= ny_last + 6'd1);

  always_ff @(posedge clk) begin
    a_on      <= (v_d <= ny_last) && (k_d <= nx_last);
    b_rows    <= next_b_rows;
    b_new     <= next_b_rows && (k_d != 7'd0) && (k_d <= nx_last + 7'd1);
    b_on      <= next_b_rows && (k_d >= 7'd2) && (k_d <= nx_last + 7'd2);
    b_fresh   <= (v_d <= ny_last);
    b_top     <= (v_d == 6'd1);
    c_new     <= (v_d >= 6'd2) && (k_d >= 7'd3) && (k_d <= nx_last + 7'd3);
    c_on      <= (v_d >= 6'd2) && (k_d >= 7'd4);
    c_fresh   <= (v_d <= ny_last + 6'd1);
    c_top     <= (v_d == 6'd2);
    rb0_write <= (v_d <= ny_last) && (k_d != 7'd0) && (k_d <= nx_last + 7'd1);
    rb1_write <= next_b_rows && (k_d >= 7'd3) && (k_d <= nx_last + 7'd3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      pending    <= 1'b0;
      finishing  <= 1'b0;
      phase      <= '0;
      k          <= '0;
      v          <= '0;
      next_row   <= '0;
      flush_busy <= 1'b0;
      meas_valid <= 1'b0;
      wr_valid   <= 1'b0;
      grid_busy  <= 1'b0;
    end else begin
      running    <= running_d;
      pending    <= pending_d;
      finishing  <= finishing_d;
      phase      <= phase_d;
      k          <= k_d;
      v          <= v_d;
      next_row   <= next_row_d;
      flush_busy <= flush_busy_d;
      meas_valid <= meas_valid_d;
      wr_valid   <= wr_valid_d;
      grid_busy  <= running_d || finishing_d || wr_valid_d || meas_valid_d;
    end
  end

  // ROW BUFFERS
  // RB0 holds L and P of rows v-1 and v-2, RB1 holds a, b9 and L of rows v-2 and v-3,
  // row r in half r mod 2. The upper row of a column is read before the new row overwrites it.
  typedef struct packed {
    logic [8:0] p;
    logic [7:0] l;
  } lp_t;

  typedef struct packed {
    logic [7:0]         l;
    logic signed [15:0] b9;
    logic signed [11:0] a;
  } ab_t;

  lp_t         a_fresh;                   // lane A result, column k-1 of row v
  ab_t         b_fresh_q;                 // lane B result, column k-3 of row v-1
  lp_t         rb0_q;
  ab_t         rb1_q;
  logic        rb0_men;
  logic        rb0_wen;
  logic        rb0_ren;
  logic [7:0]  rb0_addr;
  logic        rb1_men;
  logic        rb1_wen;
  logic        rb1_ren;
  logic [7:0]  rb1_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] rb0_dout;
  logic [47:0] rb1_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    rb0_ren  = 1'b0;
    rb0_wen  = 1'b0;
    rb0_addr = {v[0], col_b};
    rb1_ren  = 1'b0;
    rb1_wen  = 1'b0;
    rb1_addr = {v[0], col_c};
    unique case (phase)
      PH_READ_UP: begin
        rb0_ren  = b_new;
        rb1_ren  = c_new;
        rb1_addr = {!v[0], col_c};
      end
      PH_READ_MID: begin
        rb0_ren  = b_new;
        rb0_addr = {!v[0], col_b};
        rb1_ren  = c_new;
      end
      PH_MID: begin
        rb0_wen  = rb0_write;
      end
      PH_RB1_WR: begin
        rb1_wen  = rb1_write;
        rb1_addr = {!v[0], col_c};
      end
      default: ;
    endcase
    rb0_men = running && (rb0_ren || rb0_wen);
    rb1_men = running && (rb1_ren || rb1_wen);
  end

  dhz_sram_256x48 u_rb0 (
    .clk  (clk),
    .men  (rb0_men),
    .wen  (rb0_wen),
    .ren  (rb0_ren),
    .addr (rb0_addr),
    .din  ({31'd0, a_fresh}),
    .dout (rb0_dout)
  );

  dhz_sram_256x48 u_rb1 (
    .clk  (clk),
    .men  (rb1_men),
    .wen  (rb1_wen),
    .ren  (rb1_ren),
    .addr (rb1_addr),
    .din  ({12'd0, b_fresh_q}),
    .dout (rb1_dout)
  );

  // The macros hold dout between reads, so the capture registers load every cycle and keep the
  // middle row of a column from the fourth cycle of a step to the end of it.
  always_ff @(posedge clk) begin
    rb0_q <= rb0_dout[16:0];
    rb1_q <= rb1_dout[35:0];
  end

  // SHARED MULTIPLIER
  logic signed [12:0] mul_x;
  logic        [11:0] mul_y;
  logic signed [25:0] mul_p;
  lp_t                row_b;
  lp_t                up_b;
  lp_t                down_b;
  logic        [11:0] acc_si;
  logic        [11:0] acc_sp;
  logic signed [11:0] a_coef;
  logic        [10:0] quotient;

  lp_t                up_b_q;

  assign up_b   = b_top ? rb0_q : up_b_q;
  assign down_b = b_fresh ? a_fresh : rb0_q;

  always_comb begin
    unique case (phase)
      6'd4, 6'd5: row_b = rb0_q;
      6'd6, 6'd7: row_b = up_b;
      default:    row_b = down_b;
    endcase

    mul_x = {5'd0, row_b.l};
    mul_y = {4'd0, row_b.l};
    unique case (phase)
      6'd5, 6'd7, 6'd9: begin
        mul_y = {3'd0, row_b.p};
      end
      PH_SI_SI: begin
        mul_x = {1'b0, acc_si};
        mul_y = acc_si;
      end
      PH_SI_SP: begin
        mul_x = {1'b0, acc_si};
        mul_y = acc_sp;
      end
      PH_OMEGA: begin
        mul_x = {5'd0, cfg_active.omega};
        mul_y = {1'b0, quotient};
      end
      PH_A_SI: begin
        mul_x = {a_coef[11], a_coef};
        mul_y = acc_si;
      end
      default: ;
    endcase
  end

  // The operands are registered ahead of the product, so the multiply has a cycle of its own.
  logic signed [12:0] mul_x_r;
  logic        [11:0] mul_y_r;

  always_ff @(posedge clk) begin
    mul_x_r <= mul_x;
    mul_y_r <= mul_y;
    mul_p   <= mul_x_r * $signed({1'b0, mul_y_r});
  end

  // DIVIDER
  logic        div_start;
  logic [33:0] div_n;
  logic [24:0] div_d;
  logic [10:0] div_limit;
  logic        div_valid;
  logic [9:0]  a_min;
  logic [9:0]  a_gb;
  logic [22:0] acc_sii;
  logic signed [23:0] acc_sip;

  assign a_gb  = (a_ref[19:10] < a_ref[9:0]) ? a_ref[19:10] : a_ref[9:0];
  assign a_min = (a_ref[29:20] < a_gb) ? a_ref[29:20] : a_gb;

  // P uses q = (dmin * 256 + Aref / 2) / Aref and a uses (|covN| * 256 + den / 2) / den
  always_comb begin
    if (phase == PH_READ_MID) begin
      div_start = running && a_on;
      div_n     = {16'd0, st_rd_data[63:54], 8'd0} + {25'd0, a_min[9:1]};
      div_d     = {15'd0, a_min};
      div_limit = 11'd256;
    end else begin
      div_start = running && (phase == PH_DIV_A) && b_on;
      div_n     = {3'd0, acc_sip[22:0], 8'd0} + {12'd0, acc_sii[22:1]};
      div_d     = {2'd0, acc_sii};
      div_limit = 11'd2047;
    end
  end

  dhz_divider #(
    .NW (34),
    .DW (25),
    .QW (12)
  ) u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_start),
    .dividend (div_n),
    .divisor  (div_d),
    .limit    (div_limit),
    .valid    (div_valid),
    .quotient (quotient)
  );

  // LANE A: L, P AND THE LIGHT SEARCH
  logic [7:0]  l_new;
  logic [7:0]  l_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] l_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] l_half;
  logic        edge_x;
  logic        edge_y;
  logic [9:0]  best_dmin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] p_num;
  /* verilator lint_on UNUSEDSIGNAL */

  assign edge_x = (k == 7'd0) || (k == nx_last);
  assign edge_y = (v == 6'd0) || (v == ny_last);
  assign l_sum  = {1'b0, st_rd_data[53:38]} + l_half;
  assign p_num  = 17'h1007f - mul_p[16:0];

  // L = (ysum + count/2) / count with count 256, 128 or 64
  always_comb begin
    unique case ({edge_x, edge_y})
      2'b00: begin
        l_half = 17'd128;
        l_new  = l_sum[15:8];
      end
      2'b11: begin
        l_half = 17'd32;
        l_new  = l_sum[13:6];
      end
      default: begin
        l_half = 17'd64;
        l_new  = l_sum[14:7];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == PH_READ_MID && a_on) begin
      l_hold <= l_new;
    end
    if (phase == PH_P) begin
      a_fresh.l <= l_hold;
      a_fresh.p <= p_num[16:8];
    end
  end

  // of equal dark minima the first node in raster order keeps the light
  always_ff @(posedge clk) begin
    if (running && phase == PH_READ_MID && a_on) begin
      if (((v == 6'd0) && (k == 7'd0)) || (st_rd_data[63:54] > best_dmin)) begin
        best_dmin <= st_rd_data[63:54];
        meas_rgb  <= st_rd_data[29:0];
      end
    end
  end

  // LANE B: GUIDED FILTER
  typedef struct packed {
    logic [9:0]  si;
    logic [9:0]  sp;
    logic [17:0] sii;
    logic [17:0] sip;
    logic [7:0]  l;
  } column_b_t;

  /* verilator lint_off UNUSEDSIGNAL */
  column_b_t win_b_l;
  /* verilator lint_on UNUSEDSIGNAL */
  column_b_t win_b_c;
  column_b_t win_b_r;
  column_b_t col_b_new;
  logic      cov_neg;

  always_ff @(posedge clk) begin
    if (phase == PH_CAP_UP) begin
      up_b_q <= rb0_q;
    end
  end

  // column sums of I and P, then box sums over three columns
  logic        lp_load;
  logic        lp_en;
  logic [11:0] si_add;
  logic [11:0] sp_add;

  always_comb begin
    lp_load = 1'b0;
    lp_en   = 1'b1;
    si_add  = {4'd0, rb0_q.l};
    sp_add  = {3'd0, rb0_q.p};
    unique case (phase)
      PH_MID: lp_load = 1'b1;
      6'd5: begin
        si_add = {4'd0, up_b.l};
        sp_add = {3'd0, up_b.p};
      end
      6'd6: begin
        si_add = {4'd0, down_b.l};
        sp_add = {3'd0, down_b.p};
      end
      6'd13: begin
        lp_load = 1'b1;
        si_add  = {2'd0, win_b_l.si};
        sp_add  = {2'd0, win_b_l.sp};
      end
      6'd14: begin
        si_add = {2'd0, win_b_c.si};
        sp_add = {2'd0, win_b_c.sp};
      end
      6'd15: begin
        si_add = {2'd0, win_b_r.si};
        sp_add = {2'd0, win_b_r.sp};
      end
      default: lp_en = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (lp_en) begin
      acc_si <= (lp_load ? 12'd0 : acc_si) + si_add;
      acc_sp <= (lp_load ? 12'd0 : acc_sp) + sp_add;
    end
  end

  // sums of I*I and I*P, then varN = 9*SII - SI*SI and covN = 9*SIP - SI*SP
  logic        ii_load;
  logic        ii_en;
  logic        ii_sub;
  logic [22:0] ii_add;
  logic        ip_load;
  logic        ip_en;
  logic        ip_sub;
  logic [23:0] ip_add;

  always_comb begin
    ii_load = 1'b0;
    ii_sub  = 1'b0;
    ii_en   = 1'b1;
    ii_add  = mul_p[22:0];
    unique case (phase)
      6'd6:  ii_load = 1'b1;
      6'd8, 6'd10: ;
      6'd13: begin
        ii_load = 1'b1;
        ii_add  = {5'd0, win_b_l.sii};
      end
      6'd14: ii_add = {5'd0, win_b_c.sii};
      6'd15: ii_add = {5'd0, win_b_r.sii};
      6'd16: ii_add = {acc_sii[19:0], 3'd0};
      PH_OMEGA: ii_sub = 1'b1;
      PH_EPS: ii_add = {3'd0, cfg_active.eps};
      default: ii_en = 1'b0;
    endcase

    ip_load = 1'b0;
    ip_sub  = 1'b0;
    ip_en   = 1'b1;
    ip_add  = mul_p[23:0];
    unique case (phase)
      6'd7:  ip_load = 1'b1;
      6'd9, 6'd11: ;
      6'd13: begin
        ip_load = 1'b1;
        ip_add  = {6'd0, win_b_l.sip};
      end
      6'd14: ip_add = {6'd0, win_b_c.sip};
      6'd15: ip_add = {6'd0, win_b_r.sip};
      6'd16: ip_add = {acc_sip[20:0], 3'd0};
      PH_EPS: ip_sub = 1'b1;
      PH_P: begin
        ip_load = 1'b1;
        ip_sub  = 1'b1;
        ip_add  = acc_sip;
        ip_en   = acc_sip[23];
      end
      default: ip_en = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ii_en) begin
      acc_sii <= (ii_load ? 23'd0 : acc_sii) + (ii_sub ? ~ii_add : ii_add) + {22'd0, ii_sub};
    end
    if (ip_en) begin
      acc_sip <= (ip_load ? 24'sd0 : acc_sip) + (ip_sub ? ~ip_add : ip_add) + {23'd0, ip_sub};
    end
    if (phase == PH_P) begin
      cov_neg <= acc_sip[23];
    end
  end

  // window of column sums, the edge column standing in for its missing neighbour
  assign col_b_new = b_new ? {acc_si[9:0], acc_sp[9:0], acc_sii[17:0], acc_sip[17:0], rb0_q.l}
                           : win_b_r;

  always_ff @(posedge clk) begin
    if (phase == PH_SHIFT_B && (b_new || b_on)) begin
      win_b_r <= col_b_new;
      win_b_c <= (k == 7'd1) ? col_b_new : win_b_r;
      win_b_l <= win_b_c;
    end
  end

  // a, and b9 = SP - rnd(a * SI, 8) = (256 * SP + 127 - a * SI) >> 8
  always_ff @(posedge clk) begin
    if (phase == PH_A) begin
      a_coef <= cov_neg ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] b9_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign b9_full = $signed({6'd0, acc_sp, 8'd127}) - mul_p;

  always_ff @(posedge clk) begin
    if (phase == PH_B9) begin
      b_fresh_q.a  <= a_coef;
      b_fresh_q.b9 <= b9_full[23:8];
      b_fresh_q.l  <= win_b_c.l;
    end
  end

  // LANE C: SECOND BOX MEAN
  typedef struct packed {
    logic signed [13:0] sa;
    logic signed [16:0] sb;
    logic [7:0]         l;
  } column_c_t;

  /* verilator lint_off UNUSEDSIGNAL */
  ab_t       down_c;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  column_c_t win_c_l;
  /* verilator lint_on UNUSEDSIGNAL */
  column_c_t win_c_c;
  column_c_t win_c_r;
  column_c_t col_c_new;
  logic signed [15:0] acc_a;
  logic signed [18:0] acc_b;

  assign down_c = c_fresh ? b_fresh_q : rb1_q;

  // The selects of the box sums are registered from the next phase, so that no phase compare
  // lies in front of their adders. They reset with the phase, and a_ab_select checks them
  // against ab_select(phase) in every cycle.
  typedef struct packed {
    logic en;         // phases 3 to 6 and 8 to 10
    logic load;       // phases 3 and 8
    logic zero_top;   // phase 3: a top node has no upper row
    logic zero_low;   // phase 5: a second middle row only for a top node
    logic down;       // phase 6
    logic left;       // phase 8
    logic centre;     // phase 9
    logic right;      // phase 10
  } ab_sel_t;

  function automatic ab_sel_t ab_select(input logic [5:0] p);
    ab_sel_t s;
    s.en       = ((p >= PH_CAP_UP) && (p <= 6'd6)) || ((p >= 6'd8) && (p <= 6'd10));
    s.load     = (p == PH_CAP_UP) || (p == 6'd8);
    s.zero_top = (p == PH_CAP_UP);
    s.zero_low = (p == 6'd5);
    s.down     = (p == 6'd6);
    s.left     = (p == 6'd8);
    s.centre   = (p == 6'd9);
    s.right    = (p == 6'd10);
    return s;
  endfunction

  ab_sel_t            ab_sel;
  logic               ab_load;
  logic               ab_en;
  logic signed [15:0] a_add;
  logic signed [18:0] b_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ab_sel <= ab_select('0);
    end else begin
      ab_sel <= ab_select(phase_d);
    end
  end

  always_comb begin
    ab_load = ab_sel.load;
    ab_en   = ab_sel.en;
    a_add   = 16'(rb1_q.a);
    b_add   = 19'(rb1_q.b9);
    if (ab_sel.down) begin
      a_add = 16'(down_c.a);
      b_add = 19'(down_c.b9);
    end
    if (ab_sel.left) begin
      a_add = 16'(win_c_l.sa);
      b_add = 19'(win_c_l.sb);
    end
    if (ab_sel.centre) begin
      a_add = 16'(win_c_c.sa);
      b_add = 19'(win_c_c.sb);
    end
    if (ab_sel.right) begin
      a_add = 16'(win_c_r.sa);
      b_add = 19'(win_c_r.sb);
    end
    // the upper row is taken in its only cycle, or stood in for by a second middle row
    if ((ab_sel.zero_top && c_top) || (ab_sel.zero_low && !c_top)) begin
      a_add = '0;
      b_add = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ab_en) begin
      acc_a <= (ab_load ? 16'sd0 : acc_a) + a_add;
      acc_b <= (ab_load ? 19'sd0 : acc_b) + b_add;
    end
  end

  assign col_c_new = c_new ? {acc_a[13:0], acc_b[16:0], rb1_q.l} : win_c_r;

  always_ff @(posedge clk) begin
    if (phase == PH_SHIFT_C && (c_new || c_on)) begin
      win_c_r <= col_c_new;
      win_c_c <= (k == 7'd3) ? col_c_new : win_c_r;
      win_c_l <= win_c_c;
    end
  end

  // Sb * 103563 and Sa * 29127 by Horner steps of shift and add, so that
  // bf = (h + 2^22) >> 23 and af = (h + 2^17) >> 18
  logic signed [35:0] horner;
  logic signed [35:0] h_base;
  logic signed [35:0] h_add;
  logic               h_en;
  logic               h_sub;
  logic [11:0]        af_q;
  logic [11:0]        bf_q;

  always_comb begin
    h_en   = 1'b1;
    h_sub  = 1'b0;
    h_base = horner <<< 3;
    h_add  = 36'(acc_b);
    unique case (phase)
      6'd11: h_base = '0;
      6'd12: begin
        h_base = horner <<< 2;
        h_sub  = 1'b1;
      end
      6'd13, 6'd15, 6'd16: ;
      6'd14: h_base = horner <<< 2;
      6'd17, 6'd18: begin
        h_base = horner <<< 2;
        h_sub  = 1'b1;
      end
      6'd19: begin
        h_base = horner;
        h_add  = 36'sd4194304;
      end
      6'd21: begin
        h_base = '0;
        h_add  = 36'(acc_a);
      end
      6'd22, 6'd24, 6'd26: begin
        h_add = 36'(acc_a);
        h_sub = 1'b1;
      end
      6'd23, 6'd25: h_add = 36'(acc_a);
      6'd27: begin
        h_base = horner;
        h_add  = 36'sd131072;
      end
      default: h_en = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (h_en) begin
      horner <= h_base + (h_add ^ {36{h_sub}}) + 36'(h_sub);
    end
    if (phase == PH_BF) begin
      bf_q <= clamp12(18'(horner >>> 23));
    end
    if (phase == PH_AF) begin
      af_q <= clamp12(18'(horner >>> 18));
    end
  end

  function automatic logic [11:0] clamp12(input logic signed [17:0] x);
    if (x > 18'sd2047) begin
      return 12'h7ff;
    end else if (x < -18'sd2048) begin
      return 12'h800;
    end
    return x[11:0];
  endfunction

  // STORE WORDS
  // node 2m goes to bits 31:0 and node 2m+1 to bits 63:32, an odd last node with zero above it
  logic [31:0] node_word;
  logic [31:0] even_word;

  assign node_word = {af_q, bf_q, win_c_c.l};

  always_ff @(posedge clk) begin
    if (phase == PH_STORE && c_on && !node_c[0]) begin
      even_word <= node_word;
    end
    if (store_issue) begin
      wr_data <= node_c[0] ? {node_word, even_word} : {32'd0, node_word};
      wr_row  <= v - 6'd2;
      wr_word <= node_c[6:1];
    end
  end

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  a_divider_ready: assert property (@(posedge clk)
    !rst_n || !running || div_valid || !(((phase == PH_OMEGA) && a_on) || ((phase == PH_A) && b_on)));
  a_ab_select: assert property (@(posedge clk) !rst_n || ab_sel == ab_select(phase));
  /* verilator lint_on SYNCASYNCNET */

endmodule
