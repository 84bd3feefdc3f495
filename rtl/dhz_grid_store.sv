// Grid store: five node-store macros shared by window prefetch reads and refinement writes.
module dhz_grid_store
  import dhz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PREFETCH
  input  logic        pf_valid,
  input  logic [5:0]  pf_row,
  input  logic [5:0]  pf_word,
  output logic        pf_rvalid,
  output logic [63:0] pf_data,

  // REFINEMENT WRITE
  input  logic        wr_valid,
  input  logic [5:0]  wr_row,
  input  logic [5:0]  wr_word,
  input  logic [63:0] wr_data,
  output logic        wr_ready
);

  localparam int MACROS = 5;

  // WRITE BUFFER
  logic [1:0][5:0]  buffer_row;
  logic [1:0][5:0]  buffer_word;
  logic [1:0][63:0] buffer_data;
  logic             buffer_in;                   // slot of the next write
  logic             buffer_out;                  // slot of the oldest write
  logic [1:0]       buffer_count;
  logic             push;
  logic             pop;

  assign wr_ready = !buffer_count[1];
  assign push     = wr_valid & wr_ready;
  assign pop      = !pf_valid & (buffer_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_in    <= 1'b0;
      buffer_out   <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_in <= !buffer_in;
      end

      if (pop) begin
        buffer_out <= !buffer_out;
      end

      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // A slot loads only on a push into it, so each slot has a clock gate of its
  // own and its registers need no hold path.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        clk_slot;
    logic [5:0]  slot_row;
    logic [5:0]  slot_word;
    logic [63:0] slot_data;

    dhz_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (push & (buffer_in == 1'(s))),
      .test_enable (test_enable),
      .gclk        (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      slot_row  <= wr_row;
      slot_word <= wr_word;
      slot_data <= wr_data;
    end

    assign buffer_row[s]  = slot_row;
    assign buffer_word[s] = slot_word;
    assign buffer_data[s] = slot_data;
  end

  // ADDRESS
  // The prefetch read always wins the port, so the stream never waits.
  logic [5:0]  access_row;
  logic [5:0]  access_word;
  logic [11:0] linear;
  logic [2:0]  macro_index;

  assign access_row  = pf_valid ? pf_row : buffer_row[buffer_out];
  assign access_word = pf_valid ? pf_word : buffer_word[buffer_out];
  assign linear      = 12'(access_row * STORE_PITCH) + {6'd0, access_word};
  assign macro_index = linear[11:9];

  // MACRO INPUT REGISTERS
  logic [MACROS-1:0] mem_enable;
  logic              mem_write;
  logic              mem_read;
  logic [8:0]        mem_addr;
  logic [63:0]       mem_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write  <= 1'b0;
      mem_read   <= 1'b0;
      mem_addr   <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        mem_enable[m] <= (pf_valid | pop) & (macro_index == 3'(m));
      end
      mem_write <= pop;
      mem_read  <= pf_valid;
      mem_addr  <= linear[8:0];
    end
  end

  always_ff @(posedge clk) begin
    mem_din <= buffer_data[buffer_out];
  end

  // MACROS
  logic [MACROS-1:0][63:0] mem_dout;

  dhz_sram_512x64 u_gs0 (
    .clk  (clk),
    .men  (mem_enable[0]),
    .wen  (mem_write),
    .ren  (mem_read),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout[0])
  );

  dhz_sram_512x64 u_gs1 (
    .clk  (clk),
    .men  (mem_enable[1]),
    .wen  (mem_write),
    .ren  (mem_read),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout[1])
  );

  dhz_sram_512x64 u_gs2 (
    .clk  (clk),
    .men  (mem_enable[2]),
    .wen  (mem_write),
    .ren  (mem_read),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout[2])
  );

  dhz_sram_512x64 u_gs3 (
    .clk  (clk),
    .men  (mem_enable[3]),
    .wen  (mem_write),
    .ren  (mem_read),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout[3])
  );

  dhz_sram_512x64 u_gs4 (
    .clk  (clk),
    .men  (mem_enable[4]),
    .wen  (mem_write),
    .ren  (mem_read),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout[4])
  );

  // READ TRACKING
  logic              read_issued;                // macro inputs hold a read
  logic              read_sampled;               // macro has sampled the read
  logic              read_captured;              // capture registers hold the word
  logic [2:0]        select_issued;
  logic [2:0]        select_sampled;
  logic [MACROS-1:0] hit_captured;               // one-hot, the macro whose word was read

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_sampled   <= 1'b0;
      read_captured  <= 1'b0;
      select_issued  <= '0;
      select_sampled <= '0;
      hit_captured   <= '0;
    end else begin
      read_issued    <= pf_valid;
      read_sampled   <= read_issued;
      read_captured  <= read_sampled;
      select_issued  <= macro_index;
      select_sampled <= select_issued;
      for (int m = 0; m < MACROS; m++) begin
        hit_captured[m] <= read_sampled & (select_sampled == 3'(m));
      end
    end
  end

  // CAPTURE
  // Data out arrives 6.4 ns after the clock at the slow corner, so every macro
  // output is registered as it stands beside the macro.
  logic [MACROS-1:0][63:0] captured;

  always_ff @(posedge clk) begin
    captured <= mem_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_rvalid <= 1'b0;
    end else begin
      pf_rvalid <= read_captured;
    end
  end

  // MERGE
  // Each macro has its own hit bit beside its capture register, so the merge
  // is an AND-OR with no select wire spread across the die. A word whose macro
  // was not read is zero, and at most one hit bit is set in any cycle.
  logic [63:0] merged;

  always_comb begin
    merged = '0;
    for (int m = 0; m < MACROS; m++) begin
      merged |= captured[m] & {64{hit_captured[m]}};
    end
  end

  always_ff @(posedge clk) begin
    pf_data <= merged;
  end

endmodule
