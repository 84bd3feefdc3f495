`timescale 1ns/1ps

module dhz_scan_tb;

  localparam int CHAINS     = 10;
  localparam int CLK_CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH + 32;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        vo_valid;
  logic        vo_sof;
  logic        vo_eol;
  logic [29:0] vo_rgb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  dhz dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vi_valid    (1'b0),
    .vi_sof      (1'b0),
    .vi_eol      (1'b0),
    .vi_rgb      (30'd0),
    .vo_valid    (vo_valid),
    .vo_sof      (vo_sof),
    .vo_eol      (vo_eol),
    .vo_rgb      (vo_rgb),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN LENGTHS FROM THE REPORT
  int expected [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];
  int failures = 0;
  bit pattern [CHAINS][MAX_CYCLES];

  initial begin
    int length;
    for (int k = 0; k < CHAINS; k++) begin
      length = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", k), length));
      if (length < 1 || length > MAX_LENGTH) begin
        $display("SHIFT FAIL: no valid +length%0d", k);
        $fatal(1);
      end
      expected[k] = length;
    end
  end

  // FLUSH ONE CLOCK DOMAIN
  // Zeros first clear the random start, then a single one marks the chain
  // head and random bits follow. Only the domain's own clock toggles, so a
  // chain that mixes clocks fails too.
  task automatic flush(input bit on_pclk, input int first, input int last);
    int longest;
    int lead;
    int cycles;
    logic [9:0] sample;

    longest = 0;
    for (int k = first; k <= last; k++) begin
      if (expected[k] > longest) longest = expected[k];
    end
    lead = longest + 8;
    cycles = lead + 1 + 2 * longest + 16;

    for (int k = first; k <= last; k++) begin
      for (int n = 0; n < cycles; n++) begin
        pattern[k][n] = (n < lead) ? 1'b0 : (n == lead) ? 1'b1 : 1'($urandom);
      end
      measured[k] = 0;
      errors[k] = 0;
    end

    for (int n = 0; n < cycles; n++) begin
      for (int k = first; k <= last; k++) begin
        scan_in[k] = pattern[k][n];
      end
      #10;
      if (on_pclk) pclk = 1'b1;
      else clk = 1'b1;
      #20;
      if (on_pclk) pclk = 1'b0;
      else clk = 1'b0;
      #10;

      // after edge n the chain tail holds bit n - length + 1
      sample = scan_out;
      for (int k = first; k <= last; k++) begin
        if (n >= lead && measured[k] == 0 && sample[k] === 1'b1) begin
          measured[k] = n - lead + 1;
        end
        if (n >= expected[k] - 1 && sample[k] !== pattern[k][n - expected[k] + 1]) begin
          errors[k]++;
        end
      end
    end
  endtask

  // SHIFT MODE
  initial begin
    #1;
    flush(1'b0, 0, CLK_CHAINS - 1);
    flush(1'b1, CLK_CHAINS, CHAINS - 1);

    for (int k = 0; k < CHAINS; k++) begin
      if (measured[k] == expected[k] && errors[k] == 0) begin
        $display("chain %0d %-4s length %4d  ok", k, k < CLK_CHAINS ? "clk" : "pclk", measured[k]);
      end else begin
        $display("chain %0d %-4s length %4d  report %4d  bit errors %0d  FAIL",
                 k, k < CLK_CHAINS ? "clk" : "pclk", measured[k], expected[k], errors[k]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SHIFT PASS");
      $finish;
    end else begin
      $display("SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
