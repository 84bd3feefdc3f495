`timescale 1ns/1ps

// Unit bench of the refinement's divider. Each division is checked at valid
// against the saturated quotient min(floor(N / D), limit), and the internal
// overflow flag is checked in every cycle from the first iteration's update
// until the next start against its definition (the dividend's bits above the
// quotient width against the divisor). The block benches never reach an
// overflowing division, and the saturation of the raw quotient gives the same
// quotient whenever overflow is set, so only the flag shows a fault there.
// Operands alternate between overflowing and fitting divisions.
module dhz_divider_tb;

  localparam int NW = 34;
  localparam int DW = 25;
  localparam int QW = 12;
  localparam int DIVISIONS = 4000;

  logic          clk;
  logic          rst_n;
  logic          start;
  logic [NW-1:0] dividend;
  logic [DW-1:0] divisor;
  logic [QW-2:0] limit;
  logic          valid;
  logic [QW-2:0] quotient;

  dhz_divider #(.NW(NW), .DW(DW), .QW(QW)) dut (.*);

  initial clk = 1'b0;
  always #5 clk = !clk;

  int errors;
  int overflows;
  bit expected_overflow;
  bit checking;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %s", message);
  endtask

  // OVERFLOW FLAG
  // Judged at the falling edge. The first iteration (count = QW) updates the
  // flag at its end, so the flag is judged from the next cycle on.
  always @(negedge clk) begin
    if (checking && dut.count != 4'(QW) && dut.overflow !== expected_overflow)
      fail($sformatf("overflow flag %0b at count %0d for N %0d D %0d, expected %0b", dut.overflow, dut.count,
                     dividend, divisor, expected_overflow));
  end

  // OPERANDS
  function automatic logic [NW-1:0] random_dividend();
    int bits = $urandom_range(NW, 1);
    return NW'({$urandom, $urandom}) & ((NW'(1) << bits) - 1);
  endfunction

  function automatic logic [DW-1:0] random_divisor();
    int bits = $urandom_range(DW, 1);
    return DW'($urandom) & ((DW'(1) << bits) - 1);
  endfunction

  initial begin
    logic [NW-1:0] n;
    logic [DW-1:0] d;
    logic [QW-2:0] lim;
    longint        reference;
    int            seed;
    errors = 0;
    overflows = 0;
    checking = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    start = 1'b0;
    dividend = '0;
    divisor = '0;
    limit = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int i = 0; i < DIVISIONS; i++) begin
      // Even divisions overflow, odd ones fit the quotient width.
      do begin
        n = random_dividend();
        d = random_divisor();
      end while (((DW + 1)'(n[NW-1:QW]) >= (DW + 1)'(d)) != (i % 2 == 0));
      lim = (i % 5 == 0) ? {(QW - 1){1'b1}} : (QW - 1)'($urandom);
      @(negedge clk);
      dividend = n;
      divisor = d;
      limit = lim;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      expected_overflow = (DW + 1)'(n[NW-1:QW]) >= (DW + 1)'(d);
      checking = 1'b1;
      if (expected_overflow) overflows++;
      dividend = NW'({$urandom, $urandom});
      divisor = DW'($urandom);
      limit = (QW - 1)'($urandom);
      while (!valid) @(negedge clk);
      reference = (d == 0) ? longint'(lim) : longint'(n) / longint'(d);
      if (reference > longint'(lim)) reference = longint'(lim);
      if (longint'(quotient) != reference)
        fail($sformatf("N %0d D %0d limit %0d: quotient %0d, expected %0d", n, d, lim, quotient, reference));
      // a few idle cycles between divisions
      repeat ($urandom_range(3, 0)) @(negedge clk);
    end
    $display("FIGURE divisions %0d", DIVISIONS);
    $display("FIGURE overflows %0d", overflows);
    if (errors == 0 && overflows > 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
