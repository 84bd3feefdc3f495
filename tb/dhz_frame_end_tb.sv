`timescale 1ns/1ps

module dhz_frame_end_tb #(
  parameter int WINDOW_DEPTH = 16
);

  // STREAM
  localparam int LATENCY      = 18;
  localparam int WIDTH        = 160;
  localparam int HEIGHT       = 96;
  localparam int HBLANK       = 16;
  localparam int COLUMNS      = WIDTH / 16 + 1;
  localparam int VBMIN        = 64 * COLUMNS * 3 + 512;
  localparam int MARGIN       = 400;
  localparam int LONG_BLANK   = VBMIN + 20000;
  localparam int EARLY_BLANK  = 100;
  localparam int ERROR_LIMIT  = 60;
  localparam int CYCLE_LIMIT  = 3_000_000;

  // REGISTER MAP
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] COMMIT      = 12'h030;
  localparam logic [11:0] STATUS      = 12'h040;
  localparam logic [11:0] FRAME_COUNT = 12'h044;
  localparam logic [11:0] ERRORS      = 12'h04C;

  localparam logic [31:0] ERR_LINE  = 32'h1;
  localparam logic [31:0] ERR_EARLY = 32'h4;

  // STATUS[3:0] as AF_VALID, RECOVERING, CLK_READY, BUSY
  localparam logic [3:0] STATUS_EMPTY     = 4'b0010;
  localparam logic [3:0] STATUS_LOADED    = 4'b1010;
  localparam logic [3:0] STATUS_RECOVERED = 4'b1110;

  // CTRL, FRAME_SIZE, FILTER, ALPHA, EPS, RANGE0 to RANGE3
  localparam logic [31:0] SETTINGS [9] = '{32'h1, 32'h0060_00A0, 32'h001A_00F3, 32'h20, 32'h1440,
                                           32'h375A_8CFF, 32'h040A_1220, 32'h0101_0203, 32'h0101_0101};

  localparam int FIXED_COLUMNS [13] = '{0, 7, 8, 9, 10, 15, 16, 23, 24, 100, 151, 152, 158};
  localparam int RANDOM_COLUMNS     = 3;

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
  logic [9:0]  scan_out;

  dhz #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) dut (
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        eol;
    logic        known;                 // the pixel must pass through unchanged
    logic [29:0] rgb;
  } expect_t;

  real         clk_period;
  int          seed;
  int          cycle;
  int          error_count;
  bit          checking;
  bit          apb_owned;
  int          frames_started;
  string       label;                   // case named in failure lines
  expect_t     current;
  expect_t     pipe [LATENCY];
  int          sof_in_cycle;
  int          latency;
  int          open_pixels;             // pixels of the last frame out that may be recovered
  int          changed_pixels;
  logic [31:0] errors_started;          // ERRORS soon after the last vi_sof checked
  logic [31:0] errors_ended;            // ERRORS after the last frame checked

  task automatic fail(input string message);
    error_count++;
    $display("ERROR t=%0t cycle=%0d %s: %s", $realtime, cycle, label, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL frame end: %0d errors, stopping", error_count);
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
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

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
    expect_t e;
    e = pipe[LATENCY-1];
    if (checking) begin
      if (vo_valid !== e.valid || vo_sof !== e.sof || vo_eol !== e.eol)
        fail($sformatf("output valid/sof/eol %b%b%b, expected %b%b%b", vo_valid, vo_sof, vo_eol,
                       e.valid, e.sof, e.eol));
      if (!vo_valid && vo_rgb !== 30'd0) fail($sformatf("output rgb %08h while not valid", vo_rgb));
      if (e.valid && e.known && vo_rgb !== e.rgb)
        fail($sformatf("output rgb %08h, expected %08h passed through", vo_rgb, e.rgb));
      if (e.valid && e.sof) begin
        open_pixels = 0;
        changed_pixels = 0;
      end
      if (e.valid && !e.known) begin
        open_pixels++;
        if (vo_rgb !== e.rgb) changed_pixels++;
      end
      if (vo_valid && vo_sof && latency < 0) latency = cycle + 1 - sof_in_cycle;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog: still running at cycle %0d", cycle);
      $finish;
    end
  end

  // PIXEL DRIVER
  // Every channel stays above 300, so the dark channel is high and a recovered frame visibly
  // differs from its input.
  function automatic logic [29:0] hazy_pixel();
    return {10'(300 + $urandom % 700), 10'(300 + $urandom % 700), 10'(300 + $urandom % 700)};
  endfunction

  task automatic drive_idle();
    @(negedge clk);
    vi_valid = 1'b0;
    vi_sof = 1'($urandom);
    vi_eol = 1'($urandom);
    vi_rgb = 30'($urandom);
    current = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive_idle();
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic drive_pixel(input bit sof, input bit eol, input bit known);
    @(negedge clk);
    vi_valid = 1'b1;
    vi_sof = sof;
    vi_eol = eol;
    vi_rgb = hazy_pixel();
    current.valid = 1'b1;
    current.sof = sof;
    current.eol = eol;
    current.known = known;
    current.rgb = vi_rgb;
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
                     output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 400) begin
      waits++;
      @(negedge pclk);
    end
    if (waits >= 400) fail($sformatf("APB access to %03h never completes", addr));
    else if (apb_pslverr !== 1'b0) fail($sformatf("APB access to %03h refused", addr));
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    apb(1'b0, addr, '0, rdata);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb(1'b1, addr, data, unused);
  endtask

  // REGISTER CHECKS
  task automatic check_errors(input logic [31:0] want, input string when, output logic [31:0] value);
    apb_take();
    apb_read(ERRORS, value);
    apb_give();
    if (value !== want) fail($sformatf("ERRORS %08h %s, expected %08h", value, when, want));
  endtask

  task automatic clear_errors();
    logic [31:0] value;
    apb_take();
    apb_write(ERRORS, 32'hF);
    apb_read(ERRORS, value);
    apb_give();
    if (value !== 32'd0) fail($sformatf("ERRORS %08h after the clear, expected 0", value));
  endtask

  task automatic check_status(input int due, input logic [3:0] want, input int frames);
    logic [31:0] value;
    wait_cycle(due);
    apb_take();
    apb_read(STATUS, value);
    if (value[3:0] !== want) fail($sformatf("STATUS %08h in frame %0d, expected %1h", value, frames, want));
    apb_read(FRAME_COUNT, value);
    if (value !== frames) fail($sformatf("FRAME_COUNT %0d, expected %0d", value, frames));
    apb_give();
  endtask

  // FRAME PLAYER
  // A last line shorter than WIDTH ends on an early vi_eol, and that pixel must pass through.
  // STATUS is read in the third line; a frame that must not be recovered passes through whole.
  task automatic play_frame(input logic [3:0] status, input int last_length = WIDTH);
    bit recovered;
    recovered = status[2];
    frames_started++;
    fork
      check_status(cycle + 2 * (WIDTH + HBLANK) + 40, status, frames_started);
    join_none
    for (int y = 0; y < HEIGHT; y++) begin
      int length;
      length = y == HEIGHT - 1 ? last_length : WIDTH;
      for (int x = 0; x < length; x++)
        drive_pixel(x == 0 && y == 0, x == length - 1, !recovered || (length < WIDTH && x == length - 1));
      if (y < HEIGHT - 1) idle(HBLANK);
    end
  endtask

  // ERRORS about 30 pclk cycles after the next vi_sof
  task automatic errors_at_start(input logic [31:0] want);
    @(posedge vi_valid);
    repeat (30) @(negedge pclk);
    check_errors(want, "30 pclk cycles after vi_sof", errors_started);
  endtask

  // ERRORS at a cycle after the frame's last pixel, then cleared
  task automatic errors_after_frame(input int due, input logic [31:0] want, input string when);
    wait_cycle(due);
    check_errors(want, when, errors_ended);
    clear_errors();
  endtask

  // Run once the frame's output is out: a recovered frame must change most of its pixels.
  task automatic check_recovery();
    if (changed_pixels * 2 < open_pixels)
      fail($sformatf("only %0d of %0d pixels recovered", changed_pixels, open_pixels));
  endtask

  // START-UP
  task automatic power_on();
    logic [31:0] value;
    int tries;
    rst_n = 1'b0;
    presetn = 1'b0;
    idle(6);
    checking = 1'b1;
    presetn = 1'b1;
    idle(2);
    rst_n = 1'b1;

    apb_take();
    tries = 0;
    do begin
      apb_read(STATUS, value);
      tries++;
    end while (!value[1] && tries < 100);
    if (!value[1]) fail("STATUS.CLK_READY never set");
    for (int i = 0; i < 9; i++) apb_write(CTRL + 12'(4 * i), SETTINGS[i]);
    apb_write(COMMIT, 32'd0);
    repeat (8) @(negedge pclk);
    tries = 0;
    do begin
      apb_read(STATUS, value);
      tries++;
    end while (value[0] && tries < 40);
    if (value[0]) fail("STATUS.BUSY stays set");
    apb_give();
    idle(200);
  endtask

  // CASES
  // A normal frame and a vi_sof 100 cycles after it: the bench must see EARLY here.
  task automatic early_control();
    label = "control";
    play_frame(STATUS_RECOVERED);
    idle(EARLY_BLANK);
    check_recovery();
    fork
      errors_at_start(ERR_EARLY);
    join_none
    play_frame(STATUS_LOADED);
    fork
      errors_after_frame(cycle + 200, ERR_EARLY, "after the early frame");
    join_none
    idle(VBMIN + MARGIN);
    $display("NOTE control: ERRORS %1h at the early start, %1h after it", errors_started, errors_ended);
  endtask

  // A frame whose last line ends on an early vi_eol at column x, then a normal frame.
  task automatic early_eol(input int x);
    int changed;
    int pixels;
    label = $sformatf("x=%0d", x);
    play_frame(STATUS_RECOVERED, x + 1);
    fork
      errors_after_frame(cycle + 200, ERR_LINE, "after the early vi_eol");
    join_none
    idle(LONG_BLANK);
    check_recovery();
    changed = changed_pixels;
    pixels = open_pixels;

    fork
      errors_at_start(32'd0);
    join_none
    play_frame(STATUS_LOADED);
    idle(VBMIN + MARGIN);
    $display("NOTE x=%0d: ERRORS %1h after the frame, %1h at the next start; %0d of %0d pixels recovered",
             x, errors_ended, errors_started, changed, pixels);

    // A wrong flag is cleared here so that it does not spill into the next case.
    if (errors_started !== 32'd0) begin
      apb_take();
      apb_write(ERRORS, 32'hF);
      apb_give();
    end
  endtask

  // MAIN
  initial begin
    int columns [$];
    logic [31:0] value;
    cycle = 0;
    error_count = 0;
    checking = 1'b0;
    apb_owned = 1'b0;
    frames_started = 0;
    label = "start-up";
    current = '0;
    sof_in_cycle = 0;
    latency = -1;
    open_pixels = 0;
    changed_pixels = 0;
    errors_started = '0;
    errors_ended = '0;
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

    seed = 3;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (FIXED_COLUMNS[i]) columns.push_back(FIXED_COLUMNS[i]);
    repeat (RANDOM_COLUMNS) columns.push_back($urandom % (WIDTH - 1));
    $display("NOTE WINDOW_DEPTH %0d, seed %0d, VBMIN %0d cycles", dut.WINDOW_DEPTH, seed, VBMIN);

    power_on();

    // frames 0 and 1
    label = "frame 0";
    play_frame(STATUS_EMPTY);
    idle(VBMIN + MARGIN);
    label = "frame 1";
    play_frame(STATUS_LOADED);
    idle(VBMIN + MARGIN);
    check_errors(32'd0, "after frames 0 and 1", value);

    early_control();
    foreach (columns[i]) early_eol(columns[i]);

    // recovered again after the last clean frame
    label = "last frame";
    play_frame(STATUS_RECOVERED);
    idle(VBMIN + MARGIN);
    check_recovery();
    check_errors(32'd0, "at the end", value);

    $display("NOTE %0d frames, latency %0d cycles", frames_started, latency);
    if (latency != LATENCY) fail($sformatf("latency %0d cycles, specified %0d", latency, LATENCY));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL frame end: %0d errors", error_count);
    $finish;
  end

endmodule
