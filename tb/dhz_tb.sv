`timescale 1ns/1ps

module dhz_tb;

  // STREAM
  localparam int LATENCY      = 18;
  localparam int WIDTH        = 160;
  localparam int HEIGHT       = 96;
  localparam int MAX_PIXELS   = 176 * 112;
  localparam int HBLANK       = 16;
  localparam int TABLE_WORDS  = 16;
  localparam int MAX_FRAMES   = 16;
  localparam int ERROR_LIMIT  = 10;
  localparam string VECTORS   = "tests/cases/vectors/";

  // error kinds of the frame table
  localparam int ERR_SHORT_LINE  = 1;
  localparam int ERR_LONG_LINE   = 2;
  localparam int ERR_SHORT_FRAME = 3;
  localparam int ERR_WINDOW      = 4;

  // REGISTER MAP
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] FRAME_SIZE  = 12'h008;
  localparam logic [11:0] FILTER      = 12'h00C;
  localparam logic [11:0] ALPHA       = 12'h010;
  localparam logic [11:0] EPS         = 12'h014;
  localparam logic [11:0] RANGE0      = 12'h018;
  localparam logic [11:0] COMMIT      = 12'h030;
  localparam logic [11:0] STATUS      = 12'h040;
  localparam logic [11:0] FRAME_COUNT = 12'h044;
  localparam logic [11:0] AIRLIGHT    = 12'h048;
  localparam logic [11:0] ERRORS      = 12'h04C;

  localparam logic [31:0] ID_VALUE    = 32'h44485A01;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_CLK_READY  = 1;
  localparam int STATUS_RECOVERING = 2;
  localparam int STATUS_AF_VALID   = 3;

  // configuration registers in map order: CTRL, FRAME_SIZE, FILTER, ALPHA, EPS, RANGE0 to RANGE3
  typedef logic [31:0] config_t [9];

  localparam logic [31:0] CONFIG_MASK [9] = '{32'h0000_0001, 32'h03FF_07FF, 32'h00FF_00FF, 32'h0000_01FF,
                                              32'h000F_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                              32'hFFFF_FFFF};
  localparam config_t CFG_DEFAULT = '{32'h1, 32'h03C0_0500, 32'h001A_00F3, 32'h20, 32'h1440,
                                      32'h375A_8CFF, 32'h040A_1220, 32'h0101_0203, 32'h0101_0101};
  localparam config_t CFG_BENCH   = '{32'h1, 32'h0060_00A0, 32'h001A_00F3, 32'h20, 32'h1440,
                                      32'h375A_8CFF, 32'h040A_1220, 32'h0101_0203, 32'h0101_0101};
  localparam config_t CFG_SCENES  = '{32'h1, 32'h0060_00A0, 32'h001A_00FF, 32'h100, 32'h1440,
                                      32'h375A_8CFF, 32'h040A_1220, 32'h0101_0203, 32'h0101_0101};
  localparam config_t CFG_B       = '{32'h1, 32'h0060_00A0, 32'h0028_00C8, 32'h20, 32'h64,
                                      32'h8CAA_C8FF, 32'h4D5A_647F, 32'h1F2D_3C3F, 32'h0609_0F1C};
  localparam config_t CFG_C       = '{32'h0, 32'h0060_00A0, 32'h0028_00C8, 32'h20, 32'h64,
                                      32'h8CAA_C8FF, 32'h4D5A_647F, 32'h1F2D_3C3F, 32'h0609_0F1C};
  localparam config_t CFG_D       = '{32'h1, 32'h0060_00A0, 32'h0028_00FF, 32'h20, 32'h64,
                                      32'h8CAA_C8FF, 32'h4D5A_647F, 32'h1F2D_3C3F, 32'h0609_0F1C};
  localparam config_t CFG_E       = '{32'h1, 32'h0060_00A0, 32'h0028_00FF, 32'h80, 32'h64,
                                      32'h8CAA_C8FF, 32'h4D5A_647F, 32'h1F2D_3C3F, 32'h0609_0F1C};
  localparam config_t CFG_F       = '{32'h1, 32'h0070_00B0, 32'h0028_00FF, 32'h80, 32'h64,
                                      32'h8CAA_C8FF, 32'h4D5A_647F, 32'h1F2D_3C3F, 32'h0609_0F1C};
  localparam config_t CFG_RESET   = '{32'h1, 32'h0060_00A0, 32'h0028_00C8, 32'h20, 32'h3A5,
                                      32'h7355_3701, 32'hB2A5_9B80, 32'hE0D2_C3C0, 32'hF9F6_F0E3};

  // DUT
  logic        clk;
  logic        rst_n;
  logic        vi_valid;
  logic        vi_sof;
  logic        vi_eol;
  logic [29:0] vi_rgb;
  logic        vo_valid;
  logic        vo_sof;
  logic        vo_eol;
  logic [29:0] vo_rgb;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  dhz dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vi_valid    (vi_valid),
    .vi_sof      (vi_sof),
    .vi_eol      (vi_eol),
    .vi_rgb      (vi_rgb),
    .vo_valid    (vo_valid),
    .vo_sof      (vo_sof),
    .vo_eol      (vo_eol),
    .vo_rgb      (vo_rgb),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  string       test_name;
  int          seed;
  real         clk_period;
  real         pclk_period;
  int          cycle;                 // clk rising edges
  int          pcycle;                // pclk rising edges
  int          error_count;
  bit          checking;
  bit          accept;                // the pixel driven now belongs to an accepted frame
  int          frames_accepted;
  logic [3:0]  flags_expected;
  logic [3:0]  flags_unknown;

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        eol;
    logic        either;              // recovered or passed value both accepted
    logic [29:0] rgb;
    logic [29:0] alt;
  } expect_t;

  expect_t     current;
  expect_t     pipe [LATENCY];
  bit          passed_over;           // an either-pixel came out passed, so the rest of the frame passes

  logic [29:0] scene [MAX_PIXELS];
  logic [29:0] expected [MAX_PIXELS];
  logic [31:0] table_words [MAX_FRAMES * TABLE_WORDS];

  // measurements
  int          sof_in_cycle;
  int          latency;
  longint      line_pixels;
  longint      pixels_total;
  longint      span_total;
  int          line_first;
  bit          measuring;
  logic [31:0] out_signature;
  int          lag_found;
  bit          lag_checked;
  bit          lag_armed;

  // reset agents
  int          rst_assert_at;
  int          rst_len;
  int          rst_release_at;
  int          prst_assert_at;
  int          prst_len;
  int          probe_sof_at;
  bit          apb_owned;
  config_t     shadow;                // register values that the registers test expects

  // FAILURE REPORTING
  task automatic fail(input string message);
    error_count++;
    $display("ERROR t=%0t cycle=%0d pcycle=%0d: %s", $realtime, cycle, pcycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors, stopping", test_name, error_count);
      $finish;
    end
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    clk_period = 8.333;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    pclk_period = 20.0;
    #(3.1 + 0.37 * ($urandom % 16));
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // RESET AGENTS
  // Each reset is asserted and released a quarter period after a falling edge of its own clock, so it
  // never meets an edge. The pixel driven at the releasing edge is sampled in the first cycle after
  // the reset ends.
  initial begin
    forever begin
      @(negedge clk);
      if (cycle == rst_assert_at) begin
        rst_release_at = cycle + rst_len;
        #(clk_period / 4.0);
        rst_n = 1'b0;
        accept = 1'b0;
        frames_accepted = 0;
        repeat (rst_len) @(negedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge pclk);
      if (pcycle == prst_assert_at) begin
        #(pclk_period / 4.0);
        presetn = 1'b0;
        flags_expected = '0;
        repeat (prst_len) @(negedge pclk);
        #(pclk_period / 4.0);
        presetn = 1'b1;
      end
    end
  end

  task automatic schedule_rst(input int delay, input int length);
    rst_len = length;
    rst_release_at = cycle + delay + length;
    rst_assert_at = cycle + delay;
  endtask

  task automatic schedule_prst(input int delay, input int length);
    prst_len = length;
    prst_assert_at = pcycle + delay;
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_pcycle(input int target);
    while (pcycle < target) @(negedge pclk);
  endtask

  // OUTPUT CHECK
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) pipe[i] <= '0;
    end else begin
      pipe[0] <= current;
      for (int i = 1; i < LATENCY; i++) pipe[i] <= pipe[i-1];
      if (current.valid && current.sof) sof_in_cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (checking) check_output(pipe[LATENCY-1]);
  end

  // A pixel marked either may come out recovered or passed through. Once one comes out passed, the
  // rest of its frame must pass, since an error ends recovery for the rest of the frame.
  task automatic check_output(input expect_t e);
    logic [29:0] want;
    want = e.valid ? e.rgb : 30'd0;
    if (e.valid && e.sof) passed_over = 1'b0;
    if (e.valid && e.either) begin
      if (passed_over || (vo_rgb != e.rgb && vo_rgb == e.alt)) begin
        if (!passed_over) $display("NOTE output passes through from cycle %0d", cycle);
        passed_over = 1'b1;
        want = e.alt;
      end
    end
    if (vo_valid !== e.valid || vo_sof !== (e.valid & e.sof) || vo_eol !== (e.valid & e.eol) || vo_rgb !== want)
      fail($sformatf("output valid/sof/eol/rgb %b%b%b %08h, expected %b%b%b %08h", vo_valid, vo_sof, vo_eol,
                     vo_rgb, e.valid, e.valid & e.sof, e.valid & e.eol, want));

    // measurements on what the block produced
    if (vo_valid && vo_sof && latency < 0) latency = cycle + 1 - sof_in_cycle;
    if (vo_valid && measuring) begin
      if (line_pixels == 0) line_first = cycle;
      line_pixels++;
      if (vo_eol) begin
        pixels_total += line_pixels;
        span_total += cycle - line_first + 1;
        line_pixels = 0;
      end
    end
    if (vo_valid && lag_armed) begin
      if (vo_sof) out_signature = '0;
      out_signature = {out_signature[26:0], out_signature[31:27]} ^ {2'b00, vo_rgb};
    end
  endtask

  // PIXEL DRIVER
  task automatic drive_idle();
    @(negedge clk);
    vi_valid = 1'b0;
    vi_sof = 1'($urandom);
    vi_eol = 1'($urandom);
    vi_rgb = 30'($urandom);
    scan_in = 10'($urandom);
    current = '0;
    if (cycle == probe_sof_at) begin
      vi_valid = 1'b1;
      vi_sof = 1'b1;
      vi_eol = 1'b0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive_idle();
  endtask

  task automatic drive_pixel(input bit sof, input bit eol, input logic [29:0] rgb, input bit take,
                             input logic [29:0] want, input bit either, input logic [29:0] alt);
    @(negedge clk);
    if (sof && take) begin
      accept = 1'b1;
      frames_accepted++;
    end
    vi_valid = 1'b1;
    vi_sof = sof | (cycle == probe_sof_at);
    vi_eol = eol;
    vi_rgb = rgb;
    scan_in = 10'($urandom);
    current.valid = accept;
    current.sof = accept & sof;
    current.eol = accept & eol;
    current.either = either;
    current.rgb = accept ? want : 30'd0;
    current.alt = alt;
  endtask

  // FRAME TABLE
  function automatic logic [31:0] word(input int k, input int index);
    return table_words[k * TABLE_WORDS + index];
  endfunction

  task automatic load_table();
    for (int i = 0; i < MAX_FRAMES * TABLE_WORDS; i++) table_words[i] = '0;
    $readmemh({VECTORS, test_name, ".tab"}, table_words);
  endtask

  // FRAME PLAYER
  // Plays frame k of the table. lines > 0 stops after that many lines (a partial frame for the
  // reset tests), take = 0 plays a frame that the block must ignore, gaps adds idle cycles inside lines.
  task automatic play_frame(input int k, input int lines = 0, input bit take = 1'b1, input bit gaps = 1'b0,
                            input bit status = 1'b1);
    int width;
    int height;
    int kind;
    int error_line;
    int error_param;
    int hblank;
    bit recovered;
    bit passing;
    bit ignoring;
    int length;
    int index;
    logic [29:0] pixel;
    logic [29:0] want;
    bit either;

    width = word(k, 12);
    height = word(k, 13);
    kind = word(k, 3);
    error_line = word(k, 4);
    error_param = word(k, 5);
    hblank = word(k, 6);
    recovered = word(k, 1)[0];
    $readmemh($sformatf("%sscene_%02d.hex", VECTORS, word(k, 0)), scene);
    if (recovered) $readmemh($sformatf("%sexpect_%02d.hex", VECTORS, word(k, 15)), expected);
    lag_armed = word(k, 1)[3];
    if (lines == 0) lines = height;
    passing = 1'b0;
    ignoring = 1'b0;
    if (kind == ERR_WINDOW) flags_unknown[3] = 1'b1;
    $display("NOTE frame %0d of %s starts at cycle %0d", k, test_name, cycle + 1);

    if (status && take) begin
      fork
        begin
          wait_cycle(cycle + 2 * (width + hblank) + 40);
          check_status(k);
        end
      join_none
    end

    for (int y = 0; y < lines; y++) begin
      if (kind == ERR_SHORT_FRAME && y == error_line) begin
        flags_expected[1] = 1'b1;
        break;
      end
      length = width;
      if (kind == ERR_SHORT_LINE && y == error_line) length = error_param + 1;
      if (kind == ERR_LONG_LINE && y == error_line) length = width + error_param;
      for (int x = 0; x < length; x++) begin
        if (gaps && ($urandom % 8) == 0) idle(1 + $urandom % 3);
        index = y * width + (x < width ? x : width - 1);
        pixel = x < width ? scene[index] : 30'($urandom);
        want = (recovered && !passing) ? expected[index] : pixel;
        either = 1'b0;
        if (recovered && kind == ERR_WINDOW) either = 1'b1;
        if (recovered && kind == ERR_SHORT_LINE && y == error_line && x == length - 1) either = 1'b1;
        if (recovered && kind == ERR_LONG_LINE && y == error_line && x == width - 1) either = 1'b1;
        if (ignoring || (kind == ERR_LONG_LINE && y == error_line && x >= width)) accept = 1'b0;
        drive_pixel(x == 0 && y == 0, x == length - 1, pixel, take, want, either, pixel);
      end
      if (kind == ERR_SHORT_LINE && y == error_line) begin
        passing = 1'b1;
        flags_expected[0] = 1'b1;
      end
      if (kind == ERR_LONG_LINE && y == error_line) begin
        ignoring = 1'b1;
        flags_expected[0] = 1'b1;
      end
      if (y == lines - 1 && lines == height) break;
      idle(hblank);
    end
    if (kind == ERR_WINDOW && take) begin
      flags_expected[3] = 1'b1;
      flags_unknown[3] = 1'b0;
    end
    // The frame that ran long never reaches its last line, and whether its successor's vi_sof then
    // also counts as a short frame is left open, so SHORT is not judged until it is cleared.
    if (ignoring) begin
      accept = 1'b0;
      flags_unknown[1] = 1'b1;
    end
    if (kind == ERR_SHORT_FRAME) accept = 1'b0;
  endtask

  // Blanking after frame k as the table gives it. Early frames raise their flag at the next start.
  task automatic play_vblank(input int k);
    idle(word(k, 7));
    if (word(k, 8) & 32'h4) flags_expected[2] = 1'b1;
  endtask

  // APB MASTER
  task automatic apb_take();
    while (apb_owned) @(negedge pclk);
    apb_owned = 1'b1;
  endtask

  task automatic apb_give();
    apb_owned = 1'b0;
  endtask

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic slverr, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {addr[11:2], 2'($urandom)};
    apb_pwdata = write ? data : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %03h never completes", addr));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = '1,
                            input int want_waits = 0);
    logic [31:0] rdata;
    logic slverr;
    int waits;
    apb(1'b0, addr, '0, rdata, slverr, waits);
    if (slverr !== 1'b0 || ((rdata ^ want) & mask) != 0 || (want_waits >= 0 && waits != want_waits))
      fail($sformatf("read %03h gave %08h pslverr %b after %0d wait states, expected %08h (mask %08h) with %0d",
                     addr, rdata, slverr, waits, want, mask, want_waits));
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input bit want_error = 1'b0);
    logic [31:0] rdata;
    logic slverr;
    int waits;
    apb(1'b1, addr, data, rdata, slverr, waits);
    if (slverr !== want_error || waits != 0)
      fail($sformatf("write %03h = %08h gave pslverr %b after %0d wait states, expected %b with none",
                     addr, data, slverr, waits, want_error));
  endtask

  task automatic commit(input bit want_error = 1'b0, input int max_waits = 0, output int waits);
    logic [31:0] rdata;
    logic slverr;
    apb(1'b1, COMMIT, $urandom, rdata, slverr, waits);
    if (slverr !== want_error || waits > max_waits)
      fail($sformatf("commit gave pslverr %b after %0d wait states, expected %b within %0d",
                     slverr, waits, want_error, max_waits));
  endtask

  task automatic write_config(input config_t values);
    for (int i = 0; i < 9; i++) write_check(CTRL + 12'(4 * i), values[i]);
  endtask

  task automatic check_config(input config_t values);
    for (int i = 0; i < 9; i++) read_check(CTRL + 12'(4 * i), values[i] & CONFIG_MASK[i]);
  endtask

  task automatic read_status(output logic [31:0] value);
    logic slverr;
    int waits;
    apb(1'b0, STATUS, '0, value, slverr, waits);
  endtask

  task automatic wait_busy_clear();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_status(value);
      tries++;
    end while (value[STATUS_BUSY] && tries < 40);
    if (value[STATUS_BUSY]) fail("STATUS.BUSY stays set");
  endtask

  task automatic wait_clk_ready();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_status(value);
      tries++;
    end while (!value[STATUS_CLK_READY] && tries < 100);
    if (!value[STATUS_CLK_READY]) fail("STATUS.CLK_READY never set");
  endtask

  // A commit is effective at a frame start 12 clk plus 4 pclk cycles after it completes.
  task automatic settle_commit();
    repeat (8) @(negedge pclk);
    wait_cycle(cycle + 16);
  endtask

  // Status during frame k, read in its third line.
  task automatic check_status(input int k);
    logic [31:0] status_mask;
    apb_take();
    status_mask = 32'hF;
    if (word(k, 3) == ERR_WINDOW) status_mask[STATUS_RECOVERING] = 1'b0;
    read_check(STATUS, {28'd0, word(k, 1)[1], word(k, 1)[0], 1'b1, 1'b0}, status_mask);
    read_check(FRAME_COUNT, frames_accepted);
    if (word(k, 1)[1]) read_check(AIRLIGHT, word(k, 2));
    read_check(ERRORS, {28'd0, flags_expected}, {28'd0, ~flags_unknown});
    apb_give();
  endtask

  // Reads ERRORS, clears one flag and then the rest.
  task automatic clear_errors();
    logic [3:0] low;
    apb_take();
    read_check(ERRORS, {28'd0, flags_expected}, {28'd0, ~flags_unknown});
    low = flags_expected & -flags_expected;
    if (low != 0) begin
      write_check(ERRORS, {28'd0, low});
      flags_expected &= ~low;
      read_check(ERRORS, {28'd0, flags_expected}, {28'd0, ~flags_unknown});
    end
    write_check(ERRORS, 32'hF);
    flags_expected = '0;
    flags_unknown = '0;
    read_check(ERRORS, 32'd0);
    apb_give();
  endtask

  // START-UP
  task automatic power_on(input config_t values);
    int waits;
    rst_n = 1'b0;
    presetn = 1'b0;
    accept = 1'b0;
    frames_accepted = 0;
    idle(6);
    checking = 1'b1;
    presetn = 1'b1;
    idle(2);
    rst_n = 1'b1;
    apb_take();
    wait_clk_ready();
    write_config(values);
    commit(1'b0, 0, waits);
    settle_commit();
    wait_busy_clear();
    apb_give();
  endtask

  task automatic commit_config(input config_t values, input int max_waits = 0);
    int waits;
    write_config(values);
    commit(1'b0, max_waits, waits);
  endtask

  // TESTS
  task automatic test_workload();
    power_on(CFG_BENCH);
    idle(200);
    measuring = 1'b1;
    for (int k = 0; k < 5; k++) begin
      play_frame(k);
      play_vblank(k);
      check_lag(k);
    end
    idle(LATENCY + 4);
    measuring = 1'b0;
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE pixels_per_kcycle %0d", span_total == 0 ? 0 : (1000 * pixels_total) / span_total);
    $display("FIGURE grid_lag_frames %0d", lag_found);
    if (latency != LATENCY) fail($sformatf("latency %0d cycles, specified %0d", latency, LATENCY));
    if (pixels_total != span_total) fail($sformatf("%0d pixels over %0d cycles", pixels_total, span_total));
    if (lag_found != 1) fail($sformatf("output matches the model at a lag of %0d frames", lag_found));
  endtask

  // The output of frame k is compared with the model at lags of 0, 1 and 2 frames.
  task automatic check_lag(input int k);
    int match;
    if (!word(k, 1)[3]) return;
    match = -1;
    for (int lag = 2; lag >= 0; lag--)
      if (word(k, 9 + lag) != 0 && word(k, 9 + lag) == out_signature) match = lag;
    if (!lag_checked) lag_found = match;
    else if (lag_found != match) lag_found = -1;
    lag_checked = 1'b1;
  endtask

  // The last three frames are a dimmed haze scene, so the light that refines frame 9 has a minimum
  // channel just above 128.
  task automatic test_scenes();
    power_on(CFG_SCENES);
    for (int k = 0; k < 11; k++) begin
      play_frame(k, 0, 1'b1, k == 3 || k == 6);
      play_vblank(k);
    end
  endtask

  task automatic test_config();
    int waits;
    int done_cycle;
    power_on(CFG_BENCH);
    play_frame(0);
    play_vblank(0);
    play_frame(1);
    play_vblank(1);

    // commit in the middle of frame 2, effective from frame 3
    fork
      play_frame(2, 0, 1'b1, 1'b1);
      begin
        wait_cycle(cycle + 40 * (WIDTH + HBLANK));
        apb_take();
        commit_config(CFG_B);
        read_check(STATUS, 32'h3, 32'h3, 0);
        apb_give();
      end
    join
    play_vblank(2);
    play_frame(3);
    play_vblank(3);

    // commit with the camera stopped
    apb_take();
    wait_busy_clear();
    check_config(CFG_B);
    commit_config(CFG_C);
    settle_commit();
    apb_give();
    idle(400);
    play_frame(4);
    play_vblank(4);

    // back-to-back commits, the second waits for the first transfer, and the frame starts
    // just after the specified commit latency
    apb_take();
    commit_config(CFG_D);
    write_check(ALPHA, CFG_E[3]);
    commit(1'b0, 40, waits);
    $display("NOTE second commit waited %0d pclk cycles", waits);
    apb_give();
    done_cycle = cycle;
    repeat (4) @(negedge pclk);
    wait_cycle(done_cycle + 12 + 4 + 2 + $rtoi(4.0 * pclk_period / clk_period));
    play_frame(5);
    play_vblank(5);

    // size change: frame 6 is a frame 0 of a larger size, recovered again from frame 8
    apb_take();
    commit_config(CFG_F);
    settle_commit();
    wait_busy_clear();
    apb_give();
    for (int k = 6; k < 9; k++) begin
      play_frame(k, 0, 1'b1, k == 8);
      play_vblank(k);
    end
  endtask

  task automatic test_errors();
    power_on(CFG_BENCH);
    for (int k = 0; k < 10; k++) begin
      play_frame(k);
      if (word(k, 3) == ERR_SHORT_FRAME) begin
        idle(HBLANK);
        continue;
      end
      play_vblank(k);
      if (k == 3 || k == 5 || k == 7 || k == 9) begin
        wait_cycle(cycle + 200);
        clear_errors();
      end
    end
    idle(400);
    apb_take();
    read_check(ERRORS, {28'd0, flags_expected}, {28'd0, ~flags_unknown});
    read_check(FRAME_COUNT, frames_accepted);
    apb_give();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] rdata;
    logic slverr;
    int waits;
    logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h800, 12'hFFC};

    power_on(CFG_DEFAULT);
    apb_take();

    // reset values
    read_check(ID, ID_VALUE);
    check_config(CFG_DEFAULT);
    read_check(STATUS, 32'h2);
    read_check(FRAME_COUNT, 32'h0);
    read_check(AIRLIGHT, 32'h0);
    read_check(ERRORS, 32'h0);

    // read-only registers ignore writes
    write_any(ID, $urandom);
    write_any(STATUS, $urandom);
    write_any(FRAME_COUNT, $urandom);
    write_any(AIRLIGHT, $urandom);
    read_check(ID, ID_VALUE);
    read_check(STATUS, 32'h2);
    read_check(FRAME_COUNT, 32'h0);
    read_check(AIRLIGHT, 32'h0);
    write_check(ERRORS, 32'hFFFF_FFFF);
    read_check(ERRORS, 32'h0);

    // fields take every legal value, reserved bits read as zero
    shadow = CFG_DEFAULT;
    for (int n = 0; n < 6; n++) begin
      shadow[0] = $urandom;
      shadow[1] = {6'($urandom), 10'(6 + $urandom % 55) << 4, 5'($urandom), 11'(10 + $urandom % 71) << 4};
      shadow[2] = {8'($urandom), 8'(16 + $urandom % 240), 8'($urandom), 8'($urandom)};
      shadow[3] = {23'($urandom), 9'($urandom % 257)};
      shadow[4] = {12'($urandom), 20'(1 + $urandom % 1048575)};
      for (int r = 5; r < 9; r++)
        shadow[r] = {8'(1 + $urandom % 255), 8'(1 + $urandom % 255), 8'(1 + $urandom % 255), 8'(1 + $urandom % 255)};
      write_config(shadow);
      check_config(shadow);
    end

    // field limits
    limit_check(FRAME_SIZE, 32'h0060_00A0, 1'b0);
    limit_check(FRAME_SIZE, 32'h03C0_0500, 1'b0);
    limit_check(FRAME_SIZE, 32'h0060_0090, 1'b1);
    limit_check(FRAME_SIZE, 32'h0060_0510, 1'b1);
    limit_check(FRAME_SIZE, 32'h0060_00A8, 1'b1);
    limit_check(FRAME_SIZE, 32'h0050_00A0, 1'b1);
    limit_check(FRAME_SIZE, 32'h03D0_00A0, 1'b1);
    limit_check(FRAME_SIZE, 32'h0068_00A0, 1'b1);
    limit_check(FRAME_SIZE, 32'h0000_0000, 1'b1);
    limit_check(FILTER, 32'h0010_0000, 1'b0);
    limit_check(FILTER, 32'h00FF_00FF, 1'b0);
    limit_check(FILTER, 32'h000F_0080, 1'b1);
    limit_check(FILTER, 32'h0000_0080, 1'b1);
    limit_check(ALPHA, 32'h0000_0100, 1'b0);
    limit_check(ALPHA, 32'h0000_0000, 1'b0);
    limit_check(ALPHA, 32'h0000_0101, 1'b1);
    limit_check(ALPHA, 32'h0000_01FF, 1'b1);
    limit_check(EPS, 32'h0000_0001, 1'b0);
    limit_check(EPS, 32'h000F_FFFF, 1'b0);
    limit_check(EPS, 32'h0000_0000, 1'b1);
    limit_check(EPS, 32'hFFF0_0000, 1'b1);
    for (int r = 0; r < 4; r++) begin
      for (int entry = 0; entry < 4; entry++) begin
        value = 32'h0101_0101 * (1 + $urandom % 255);
        value[8 * entry +: 8] = 8'h00;
        limit_check(RANGE0 + 12'(4 * r), value, 1'b1);
      end
      limit_check(RANGE0 + 12'(4 * r), 32'h01FF_01FF, 1'b0);
    end
    check_config(shadow);

    // addresses outside the map
    foreach (unmapped[i]) begin
      apb(1'b0, unmapped[i], '0, rdata, slverr, waits);
      if (slverr !== 1'b1 || rdata !== 32'h0 || waits != 0)
        fail($sformatf("read of unmapped %03h gave %08h pslverr %b", unmapped[i], rdata, slverr));
      apb(1'b1, unmapped[i], $urandom, rdata, slverr, waits);
      if (slverr !== 1'b1 || waits != 0) fail($sformatf("write of unmapped %03h gave pslverr %b", unmapped[i], slverr));
    end
    check_config(shadow);
    read_check(ID, ID_VALUE);

    // commit handshake: BUSY while the transfer runs, a second commit waits for it
    write_config(CFG_BENCH);
    commit(1'b0, 0, waits);
    commit(1'b0, 40, waits);
    if (waits == 0) fail("commit during a transfer did not wait");
    read_check(STATUS, 32'h1, 32'h1);
    wait_busy_clear();
    read_check(STATUS, 32'h2, 32'h3);

    // commit while rst_n is held low fails at once
    apb_give();
    schedule_rst(2, 200);
    wait_cycle(rst_assert_at + 2);
    apb_take();
    repeat (6) @(negedge pclk);
    read_check(STATUS, 32'h0, 32'h3);
    commit(1'b1, 0, waits);
    check_config(CFG_BENCH);
    apb_give();
    wait_cycle(rst_release_at + 4);
    apb_take();
    repeat (30) @(negedge pclk);
    wait_clk_ready();
    read_check(STATUS, 32'h2, 32'hF);

    // a commit waiting for a transfer fails when rst_n asserts
    commit(1'b0, 0, waits);
    schedule_rst(1, 100);
    write_check(CTRL, 32'h0);
    commit(1'b1, 40, waits);
    apb_give();
    wait_cycle(rst_release_at + 4);
    apb_take();
    repeat (30) @(negedge pclk);
    wait_clk_ready();

    // accesses right after presetn: setup in each of the first cycles after release
    for (int s = 0; s < 4; s++) begin
      schedule_prst(2, 4);
      wait_pcycle(prst_assert_at + 3 + s);
      apb(1'b0, FRAME_SIZE, '0, rdata, slverr, waits);
      if (rdata !== CFG_DEFAULT[1] || slverr !== 1'b0 || (s == 1 && waits != 1) || (s >= 2 && waits != 0) || waits > 2)
        fail($sformatf("read %0d cycles after presetn gave %08h pslverr %b after %0d wait states",
                       s + 1, rdata, slverr, waits));
      repeat (40) @(negedge pclk);
      check_config(CFG_DEFAULT);
      read_check(ID, ID_VALUE);
    end
    wait_busy_clear();
    apb_give();
  endtask

  // Writes a field value and reads the register back, which keeps its old value after a refused write.
  task automatic limit_check(input logic [11:0] addr, input logic [31:0] value, input bit error);
    int r;
    r = (addr - CTRL) / 4;
    write_check(addr, value, error);
    if (!error) shadow[r] = value;
    read_check(addr, shadow[r] & CONFIG_MASK[r]);
  endtask

  task automatic write_any(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic slverr;
    int waits;
    apb(1'b1, addr, value, rdata, slverr, waits);
    if (waits != 0) fail($sformatf("write %03h took %0d wait states", addr, waits));
  endtask

  // rst_n alone in mid-traffic: the reset starts in each cycle of a configuration transfer
  task automatic test_reset_clk();
    int waits;
    power_on(CFG_BENCH);
    play_frame(0);
    play_vblank(0);
    play_frame(1);
    play_vblank(1);

    // reset at a random line of a recovered frame
    fork
      play_frame(2);
      begin
        wait_cycle(cycle + (10 + $urandom % 70) * (WIDTH + HBLANK) + $urandom % WIDTH);
        schedule_rst(1, 4);
      end
    join
    restart_after_reset();

    // sweep over the transfer of a commit
    for (int d = 0; d < 26; d++) begin
      fork
        play_frame(3, 6, 1'b1, 1'b0, 1'b0);
        begin
          wait_cycle(cycle + (WIDTH + HBLANK) + $urandom % WIDTH);
          apb_take();
          commit(1'b0, 0, waits);
          schedule_rst(d + 1, 4);
          probe_sof_at = rst_release_at;
          apb_give();
        end
      join
      restart_after_reset();
    end

    // rst_n after a commit: the fresh copy carries it, later commits fail while rst_n is low
    fork
      play_frame(3, 8, 1'b1, 1'b0, 1'b0);
      begin
        wait_cycle(cycle + (WIDTH + HBLANK));
        apb_take();
        commit_config(CFG_RESET);
        schedule_rst(1, 300);
        probe_sof_at = rst_release_at;
        write_check(CTRL, 32'h0);
        commit(1'b1, 40, waits);
        repeat (6) @(negedge pclk);
        write_check(FILTER, 32'h0030_0010);
        commit(1'b1, 0, waits);
        apb_give();
      end
    join
    restart_after_reset();
    for (int k = 4; k < 7; k++) begin
      play_frame(k);
      play_vblank(k);
    end
  endtask

  // Idles until the fresh configuration reached the clk side.
  task automatic restart_after_reset();
    bit ready;
    ready = 1'b0;
    wait_cycle(rst_release_at);
    fork
      while (!ready) drive_idle();
      begin
        apb_take();
        repeat (30) @(negedge pclk);
        wait_clk_ready();
        apb_give();
        ready = 1'b1;
      end
    join
    idle(4);
  endtask

  // presetn alone in mid-traffic: the stream runs on while software restores its configuration
  task automatic test_reset_pclk();
    int event_count;
    power_on(CFG_BENCH);
    play_frame(0);
    play_vblank(0);
    event_count = 0;
    for (int k = 1; k < 4; k++) begin
      fork
        play_frame(k, 0, 1'b1, k >= 2);
        for (int n = 0; n < 5; n++) begin
          wait_cycle(cycle + 4 * (WIDTH + HBLANK) + $urandom % (6 * (WIDTH + HBLANK)));
          presetn_event(event_count);
          event_count++;
        end
      join
      play_vblank(k);
    end
  endtask

  task automatic presetn_event(input int d);
    logic [31:0] rdata;
    logic slverr;
    int waits;
    apb_take();
    commit(1'b0, 0, waits);
    schedule_prst(1 + d % 14, 4);
    wait_pcycle(prst_assert_at + 3 + d % 3);
    apb(1'b0, FRAME_SIZE, '0, rdata, slverr, waits);
    if (rdata !== CFG_DEFAULT[1] || slverr !== 1'b0 || (d % 3 == 1 && waits != 1) || (d % 3 == 2 && waits != 0) ||
        waits > 2)
      fail($sformatf("read %0d cycles after presetn gave %08h pslverr %b after %0d wait states",
                     d % 3 + 1, rdata, slverr, waits));
    repeat (40) @(negedge pclk);
    wait_busy_clear();
    check_config(CFG_DEFAULT);
    commit_config(CFG_BENCH);
    wait_busy_clear();
    apb_give();
  endtask

  // both resets together from a random point, with an access and a vi_sof right after each
  task automatic test_reset_both();
    logic [31:0] rdata;
    logic slverr;
    int waits;
    power_on(CFG_BENCH);
    for (int n = 0; n < 8; n++) begin
      fork
        play_frame(0, 6, 1'b1, 1'b0, 1'b0);
        begin
          wait_cycle(cycle + (WIDTH + HBLANK) + $urandom % (2 * WIDTH));
          apb_take();
          if (n % 2) commit(1'b0, 0, waits);
          schedule_prst(1 + n % 8, 4);
          wait_pcycle(prst_assert_at);
          schedule_rst(1 + $urandom % 3, 4);
          probe_sof_at = rst_release_at;
          wait_pcycle(prst_assert_at + 3 + n % 3);
          apb(1'b0, FRAME_SIZE, '0, rdata, slverr, waits);
          if (rdata !== CFG_DEFAULT[1] || slverr !== 1'b0 || waits > 2)
            fail($sformatf("read after both resets gave %08h pslverr %b after %0d wait states", rdata, slverr, waits));
          repeat (40) @(negedge pclk);
          wait_busy_clear();
          commit_config(CFG_BENCH);
          wait_busy_clear();
          settle_commit();
          apb_give();
        end
      join
      restart_after_reset();
    end
    for (int k = 1; k < 4; k++) begin
      play_frame(k);
      play_vblank(k);
    end
  endtask

  // MAIN
  initial begin
    cycle = 0;
    pcycle = 0;
    error_count = 0;
    checking = 1'b0;
    accept = 1'b0;
    frames_accepted = 0;
    flags_expected = '0;
    flags_unknown = '0;
    current = '0;
    passed_over = 1'b0;
    sof_in_cycle = 0;
    latency = -1;
    line_pixels = 0;
    pixels_total = 0;
    span_total = 0;
    line_first = 0;
    measuring = 1'b0;
    out_signature = '0;
    lag_found = -1;
    lag_checked = 1'b0;
    lag_armed = 1'b0;
    rst_assert_at = -1;
    rst_len = 4;
    rst_release_at = -1;
    prst_assert_at = -1;
    prst_len = 4;
    probe_sof_at = -1;
    apb_owned = 1'b0;
    // Both resets fall after time 0, so the asynchronous resets act whatever the start state.
    rst_n = 1'b1;
    presetn = 1'b1;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    vi_valid = 1'b0;
    vi_sof = 1'b0;
    vi_eol = 1'b0;
    vi_rgb = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (test_name != "registers") load_table();

    case (test_name)
      "workload":   test_workload();
      "scenes":     test_scenes();
      "config":     test_config();
      "errors":     test_errors();
      "registers":  test_registers();
      "reset_clk":  test_reset_clk();
      "reset_pclk": test_reset_pclk();
      "reset_both": test_reset_both();
      default:      fail({"unknown test ", test_name});
    endcase
    idle(LATENCY + 4);

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog: %s still running at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
