// APB slave with the configuration, commit and status registers.
module dhz_apb
  import dhz_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_enable,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CONFIGURATION AND COMMIT
  output dhz_cfg_t    cfg,
  output logic        commit,
  input  logic        transfer_idle,
  input  logic        clk_alive,
  input  logic        busy,

  // STATUS
  input  logic        clk_ready,
  input  dhz_status_t status,
  output logic [3:0]  errors_clear
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_FRAME_SIZE  = 10'h002;
  localparam logic [9:0] ADDR_FILTER      = 10'h003;
  localparam logic [9:0] ADDR_ALPHA       = 10'h004;
  localparam logic [9:0] ADDR_EPS         = 10'h005;
  localparam logic [9:0] ADDR_RANGE0      = 10'h006;
  localparam logic [9:0] ADDR_RANGE1      = 10'h007;
  localparam logic [9:0] ADDR_RANGE2      = 10'h008;
  localparam logic [9:0] ADDR_RANGE3      = 10'h009;
  localparam logic [9:0] ADDR_COMMIT      = 10'h00C;
  localparam logic [9:0] ADDR_STATUS      = 10'h010;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h011;
  localparam logic [9:0] ADDR_AIRLIGHT    = 10'h012;
  localparam logic [9:0] ADDR_ERRORS      = 10'h013;

  localparam logic [31:0] BLOCK_ID = 32'h4448_5A01;

  logic [9:0] word;
  logic [1:0] unused_byte_offset;

  assign word               = paddr[11:2];
  assign unused_byte_offset = paddr[1:0];

  // READ DATA AND DECODE
  logic        mapped;
  logic [31:0] read_data;

  always_comb begin
    mapped    = 1'b1;
    read_data = '0;
    case (word)
      ADDR_ID:          read_data = BLOCK_ID;
      ADDR_CTRL:        read_data[0] = cfg.enable;
      ADDR_FRAME_SIZE:  read_data = {6'd0, cfg.height, 5'd0, cfg.width};
      ADDR_FILTER:      read_data = {8'd0, cfg.t0, 8'd0, cfg.omega};
      ADDR_ALPHA:       read_data[8:0] = cfg.alpha;
      ADDR_EPS:         read_data[19:0] = cfg.eps;
      ADDR_RANGE0:      read_data = cfg.range_table[3:0];
      ADDR_RANGE1:      read_data = cfg.range_table[7:4];
      ADDR_RANGE2:      read_data = cfg.range_table[11:8];
      ADDR_RANGE3:      read_data = cfg.range_table[15:12];
      ADDR_COMMIT:      read_data = '0;
      ADDR_STATUS:      read_data[3:0] = {status.af_valid, status.recovering, clk_ready, busy};
      ADDR_FRAME_COUNT: read_data = status.frame_count;
      ADDR_AIRLIGHT:    read_data[29:0] = status.airlight;
      ADDR_ERRORS:      read_data[3:0] = status.errors;
      default:          mapped = 1'b0;
    endcase
  end

  // RANGE CHECKS
  logic [10:0] new_width;
  logic [9:0]  new_height;
  logic [7:0]  new_t0;
  logic [8:0]  new_alpha;
  logic [19:0] new_eps;
  logic        width_ok;
  logic        height_ok;
  logic        range_ok;
  logic        write_ok;

  assign new_width  = pwdata[10:0];
  assign new_height = pwdata[25:16];
  assign new_t0     = pwdata[23:16];
  assign new_alpha  = pwdata[8:0];
  assign new_eps    = pwdata[19:0];

  assign width_ok  = (new_width >= 11'd160) & (new_width <= 11'd1280) & (new_width[3:0] == 4'd0);
  assign height_ok = (new_height >= 10'd96) & (new_height <= 10'd960) & (new_height[3:0] == 4'd0);
  assign range_ok  = (pwdata[7:0] != 8'd0) & (pwdata[15:8] != 8'd0) & (pwdata[23:16] != 8'd0) &
                     (pwdata[31:24] != 8'd0);

  always_comb begin
    case (word)
      ADDR_FRAME_SIZE: write_ok = width_ok & height_ok;
      ADDR_FILTER:     write_ok = new_t0 >= 8'd16;
      ADDR_ALPHA:      write_ok = new_alpha <= 9'd256;
      ADDR_EPS:        write_ok = new_eps != 20'd0;
      ADDR_RANGE0,
      ADDR_RANGE1,
      ADDR_RANGE2,
      ADDR_RANGE3:     write_ok = range_ok;
      default:         write_ok = 1'b1;
    endcase
  end

  // ACCESS CONTROL
  // Every cycle with psel high that does not complete the access registers
  // the answer for the next one. This answers the setup phase with no wait
  // state, an access phase whose setup phase fell in reset with one, and a
  // commit with one wait state per cycle of the transfer it waits for.
  logic evaluate;
  logic complete;
  logic is_commit;

  assign evaluate  = psel & ~(penable & pready);
  assign complete  = psel & penable & pready;
  assign is_commit = pwrite & (word == ADDR_COMMIT);

  assign commit = evaluate & is_commit & clk_alive & transfer_idle;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (evaluate) begin
      prdata <= (pwrite | ~mapped) ? 32'd0 : read_data;
      if (~mapped) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (is_commit) begin
        pready  <= ~clk_alive | transfer_idle;
        pslverr <= ~clk_alive;
      end else begin
        pready  <= 1'b1;
        pslverr <= pwrite & ~write_ok;
      end
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic store;

  assign store = complete & pwrite & ~pslverr;

  // Each register but the one-bit control loads only when it is written, so
  // it has a clock gate of its own and its bits need no hold path.
  logic [7:0] written;                   // frame size, filter, alpha, eps, range 0 to 3

  assign written[0] = store & (word == ADDR_FRAME_SIZE);
  assign written[1] = store & (word == ADDR_FILTER);
  assign written[2] = store & (word == ADDR_ALPHA);
  assign written[3] = store & (word == ADDR_EPS);
  assign written[4] = store & (word == ADDR_RANGE0);
  assign written[5] = store & (word == ADDR_RANGE1);
  assign written[6] = store & (word == ADDR_RANGE2);
  assign written[7] = store & (word == ADDR_RANGE3);

  logic [7:0] pclk_register;

  for (genvar r = 0; r < 8; r++) begin : g_gate
    dhz_clock_gate u_gate (
      .clk         (pclk),
      .enable      (written[r]),
      .test_enable (test_enable),
      .gclk        (pclk_register[r])
    );
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.enable <= CFG_DEFAULT.enable;
    end else if (store && word == ADDR_CTRL) begin
      cfg.enable <= pwdata[0];
    end
  end

  always_ff @(posedge pclk_register[0] or negedge rst_n) begin
    if (!rst_n) begin
      cfg.width  <= CFG_DEFAULT.width;
      cfg.height <= CFG_DEFAULT.height;
    end else begin
      cfg.width  <= new_width;
      cfg.height <= new_height;
    end
  end

  always_ff @(posedge pclk_register[1] or negedge rst_n) begin
    if (!rst_n) begin
      cfg.omega <= CFG_DEFAULT.omega;
      cfg.t0    <= CFG_DEFAULT.t0;
    end else begin
      cfg.omega <= pwdata[7:0];
      cfg.t0    <= new_t0;
    end
  end

  always_ff @(posedge pclk_register[2] or negedge rst_n) begin
    if (!rst_n) begin
      cfg.alpha <= CFG_DEFAULT.alpha;
    end else begin
      cfg.alpha <= new_alpha;
    end
  end

  always_ff @(posedge pclk_register[3] or negedge rst_n) begin
    if (!rst_n) begin
      cfg.eps <= CFG_DEFAULT.eps;
    end else begin
      cfg.eps <= new_eps;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_range
    always_ff @(posedge pclk_register[4 + q] or negedge rst_n) begin
      if (!rst_n) begin
        cfg.range_table[4*q +: 4] <= CFG_DEFAULT.range_table[4*q +: 4];
      end else begin
        cfg.range_table[4*q +: 4] <= pwdata;
      end
    end
  end

  assign errors_clear = (store & (word == ADDR_ERRORS)) ? pwdata[3:0] : 4'd0;

endmodule
