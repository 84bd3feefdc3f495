`timescale 1ns/1ps

// Unit bench of the grid store. A reference model of the 2,501 words follows
// the ports alone: an accepted write waits in the two-entry buffer and reaches
// the store in the next cycle without pf_valid, oldest first, and a read sees
// the store as it stood before its own cycle. Every pf_rvalid must come exactly
// four cycles after its pf_valid, in request order, with the model's word, and
// never without a read outstanding. Random traffic mixes back-to-back reads,
// stalled writes and accesses to the same and neighbouring words in all five
// macros. Directed resets then fall mid-cycle zero to five cycles after a read:
// pf_rvalid must drop at the assertion and stay low while rst_n is low, no read
// from before the reset may answer after release, the buffer must be empty and
// the stored words must read back. The block benches reach a reset with a word
// in flight only by chance.
module dhz_store_tb;
  import dhz_pkg::*;

  localparam int ROWS          = 61;
  localparam int WORDS         = ROWS * STORE_PITCH;  // 2,501 words in use
  localparam int MACRO_WORDS   = 512;
  localparam int MACROS        = 5;
  localparam int READ_CYCLES   = 4;
  localparam int RANDOM_CYCLES = 40000;
  localparam int AFTER_RELEASE = 8;                   // cycles in which a late answer is blamed on the reset

  logic        clk;
  logic        rst_n;
  logic        pf_valid;
  logic [5:0]  pf_row;
  logic [5:0]  pf_word;
  logic        pf_rvalid;
  logic [63:0] pf_data;
  logic        wr_valid;
  logic [5:0]  wr_row;
  logic [5:0]  wr_word;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        test_enable;

  assign test_enable = 1'b0;

  dhz_grid_store dut (.*);

  initial clk = 1'b0;
  always #5 clk = !clk;

  // MODEL
  typedef struct {
    int          address;
    logic [63:0] data;
  } write_t;

  typedef struct {
    longint      edge_number;
    int          address;
    logic [63:0] data;
    bit          known;
    bit          buffered;
  } read_t;

  logic [63:0] store [WORDS];
  bit          known [WORDS];                // written, and not in doubt since
  write_t      buffer [$];
  read_t       reads [$];
  longint      edge_count;
  longint      push_edge;                    // edge of the last accepted write
  longint      drain_edge;
  int          drain_address;
  longint      reset_edge;                   // last edge sampled in reset

  // FIGURES
  int errors;
  int reads_checked;
  int reads_unchecked;
  int reads_buffered;
  int reads_after_reset;
  int writes;
  int stalls;
  int resets;
  int resets_in_flight;
  int resets_rvalid_due;
  int macro_checked [MACROS];
  int top_checked;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %s", message);
  endtask

  function automatic int row_of(int address);
    return address / STORE_PITCH;
  endfunction

  function automatic int word_of(int address);
    return address % STORE_PITCH;
  endfunction

  function automatic string place(int address);
    return $sformatf("row %0d word %0d (address %0d, GS%0d)", row_of(address), word_of(address), address,
                     address / MACRO_WORDS);
  endfunction

  // PORT MONITOR
  // Samples at the rising edge, before the store's registers move.
  always @(posedge clk) begin
    read_t  read;
    write_t oldest;
    bit     due;
    string  note;
    edge_count++;

    if (!rst_n) begin
      reset_edge = edge_count;
      if (pf_rvalid !== 1'b0)
        fail($sformatf("reset: pf_rvalid %b at clock edge %0d with rst_n low (%0.3f ns)", pf_rvalid, edge_count,
                       $realtime));
    end else begin

      // missed answers
      while (reads.size() != 0 && reads[0].edge_number + READ_CYCLES < edge_count) begin
        fail($sformatf("response: no pf_rvalid for the read of %s issued at edge %0d", place(reads[0].address),
                       reads[0].edge_number));
        void'(reads.pop_front());
      end

      // answer
      due = reads.size() != 0 && reads[0].edge_number + READ_CYCLES == edge_count;
      if (pf_rvalid !== due) begin
        if (reads.size() == 0 && edge_count - reset_edge <= AFTER_RELEASE)
          fail($sformatf("reset: pf_rvalid %b %0d cycles after release, no read issued since the reset", pf_rvalid,
                         edge_count - reset_edge));
        else if (reads.size() == 0)
          fail($sformatf("response: pf_rvalid %b at edge %0d with no read outstanding", pf_rvalid, edge_count));
        else
          fail($sformatf("response: pf_rvalid %b at edge %0d, oldest read (%s) issued at edge %0d", pf_rvalid,
                         edge_count, place(reads[0].address), reads[0].edge_number));
      end
      if (due) begin
        read = reads.pop_front();
        if (!read.known) begin
          reads_unchecked++;
        end else if (pf_data !== read.data) begin
          note = "";
          if (read.buffered) note = ", its write still buffered";
          fail($sformatf("data: %s read at edge %0d gave %h, expected %h%s", place(read.address), read.edge_number,
                         pf_data, read.data, note));
        end else begin
          reads_checked++;
          if (read.buffered) reads_buffered++;
          if (read.edge_number - reset_edge <= 2 * AFTER_RELEASE) reads_after_reset++;
          macro_checked[read.address / MACRO_WORDS]++;
          if (read.address == WORDS - 1) top_checked++;
        end
      end

      // write handshake
      if (wr_ready !== (buffer.size() < 2))
        fail($sformatf("write: wr_ready %b at edge %0d with %0d writes buffered", wr_ready, edge_count,
                       buffer.size()));
      if (wr_valid && !wr_ready) stalls++;

      // read or drain
      if (pf_valid) begin
        read.edge_number = edge_count;
        read.address     = int'(pf_row) * STORE_PITCH + int'(pf_word);
        read.data        = store[read.address];
        read.known       = known[read.address];
        read.buffered    = 1'b0;
        foreach (buffer[i]) if (buffer[i].address == read.address) read.buffered = 1'b1;
        reads.push_back(read);
      end else if (buffer.size() != 0) begin
        oldest = buffer.pop_front();
        store[oldest.address] = oldest.data;
        known[oldest.address] = 1'b1;
        drain_edge    = edge_count;
        drain_address = oldest.address;
      end

      // accept
      if (wr_valid && wr_ready === 1'b1) begin
        buffer.push_back('{address: int'(wr_row) * STORE_PITCH + int'(wr_word), data: wr_data});
        push_edge = edge_count;
        writes++;
      end
    end
  end

  // RESET MONITOR
  // Reads and buffered writes die at the assertion. A write that left the
  // buffer at the last edge is still on its way into the macro, so its word is
  // in doubt until written again.
  always @(negedge rst_n) begin
    foreach (reads[i]) if (reads[i].edge_number == edge_count - (READ_CYCLES - 1)) resets_rvalid_due++;
    if (reads.size() != 0) resets_in_flight++;
    foreach (buffer[i]) known[buffer[i].address] = 1'b0;
    if (drain_edge == edge_count) known[drain_address] = 1'b0;
    reads.delete();
    buffer.delete();
    #1;
    if (pf_rvalid !== 1'b0)
      fail($sformatf("reset: pf_rvalid %b just after rst_n fell (%0.3f ns)", pf_rvalid, $realtime));
  end

  // ADDRESSES
  int recent;                                // last word touched by either port
  int boundaries [$] = '{0, 511, 512, 1023, 1024, 1535, 1536, 2047, 2048, WORDS - 1};  // ends of the macros
  int steps [$] = '{-STORE_PITCH, -2, -1, 1, 2, STORE_PITCH};

  function automatic int pick_address();
    int choice = $urandom_range(99);
    int address;
    if (choice < 25) address = recent;
    else if (choice < 45) address = recent + steps[$urandom_range(steps.size() - 1)];
    else if (choice < 55) address = boundaries[$urandom_range(boundaries.size() - 1)];
    else address = $urandom_range(WORDS - 1);
    if (address < 0 || address >= WORDS) address = $urandom_range(WORDS - 1);
    return address;
  endfunction

  function automatic int known_address();
    int address = pick_address();
    repeat (64) begin
      if (known[address]) return address;
      address = $urandom_range(WORDS - 1);
    end
    return -1;
  endfunction

  function automatic int known_in_macro(int macro);
    int low  = macro * MACRO_WORDS;
    int high = (macro + 1) * MACRO_WORDS > WORDS ? WORDS - 1 : (macro + 1) * MACRO_WORDS - 1;
    if (macro == MACROS - 1 && known[WORDS - 1] && $urandom_range(1)) return WORDS - 1;
    repeat (256) begin
      int address = $urandom_range(high, low);
      if (known[address]) return address;
    end
    return -1;
  endfunction

  // DRIVERS
  // Idle inputs carry random values, so a stray capture shows in the data.
  task automatic idle_read();
    pf_valid = 1'b0;
    pf_row   = 6'($urandom_range(ROWS - 1));
    pf_word  = 6'($urandom_range(STORE_PITCH - 1));
  endtask

  task automatic idle_write();
    wr_valid = 1'b0;
    wr_row   = 6'($urandom_range(ROWS - 1));
    wr_word  = 6'($urandom_range(STORE_PITCH - 1));
    wr_data  = {$urandom, $urandom};
  endtask

  task automatic issue_read(int address);
    pf_valid = 1'b1;
    pf_row   = 6'(row_of(address));
    pf_word  = 6'(word_of(address));
    recent   = address;
  endtask

  task automatic write_word(int address, logic [63:0] data);
    wr_valid = 1'b1;
    wr_row   = 6'(row_of(address));
    wr_word  = 6'(word_of(address));
    wr_data  = data;
    recent   = address;
    do @(negedge clk); while (push_edge != edge_count);
    idle_write();
  endtask

  task automatic read_burst(int length);
    for (int i = 0; i < length; i++) begin
      int address = known_address();
      if (address < 0) idle_read();
      else issue_read(address);
      @(negedge clk);
    end
    idle_read();
  endtask

  task automatic settle();
    idle_read();
    idle_write();
    do @(negedge clk); while (buffer.size() != 0 || reads.size() != 0);
  endtask

  // TRAFFIC
  bit writing;

  task automatic write_gap();
    int choice = $urandom_range(9);
    if (choice < 5) return;
    repeat (choice < 8 ? $urandom_range(3, 1) : $urandom_range(12, 4)) @(negedge clk);
  endtask

  task automatic reader();
    while (writing) begin
      int choice = $urandom_range(9);
      if (choice < 4) repeat ($urandom_range(4, 1)) @(negedge clk);
      else if (choice < 7) read_burst(1);
      else if (choice < 9) read_burst($urandom_range(4, 2));
      else read_burst($urandom_range(10, 5));
    end
  endtask

  task automatic fill();
    int order [WORDS];
    foreach (order[i]) order[i] = i;
    order.shuffle();
    writing = 1'b1;
    fork
      begin
        foreach (order[i]) begin
          if ($urandom_range(3) == 0) write_gap();
          write_word(order[i], {$urandom, $urandom});
        end
        writing = 1'b0;
      end
      reader();
    join
    settle();
  endtask

  task automatic random_traffic();
    longint last_edge = edge_count + RANDOM_CYCLES;
    writing = 1'b1;
    fork
      begin
        while (edge_count < last_edge) begin
          write_gap();
          write_word(pick_address(), {$urandom, $urandom});
        end
        writing = 1'b0;
      end
      reader();
    join
    settle();
  endtask

  // DIRECTED RESETS
  // The assertion falls offset edges after the edge that samples the first
  // read, at a random point away from both clock edges. The release follows a
  // rising edge, as from the reset synchroniser.
  task automatic reset_case(int offset, int length, int buffered);
    int hold  = $urandom_range(7, 5);        // edges, so rst_n stays low for 4 cycles or more
    int delay = $urandom_range(8000, 2000);  // ps after the edge
    int address;
    settle();
    resets++;
    fork
      begin
        for (int i = 0; i < length; i++) begin
          address = known_address();
          if (!rst_n || address < 0) idle_read();
          else issue_read(address);
          @(negedge clk);
        end
        idle_read();
      end
      begin
        for (int i = 0; i < buffered; i++) write_word(pick_address(), {$urandom, $urandom});
      end
      begin
        @(posedge clk);
        repeat (offset) @(posedge clk);
        #(real'(delay) / 1000.0);
        rst_n = 1'b0;
        repeat (hold) @(posedge clk);
        #1 rst_n = 1'b1;
        if (wr_ready !== 1'b1) fail($sformatf("reset: wr_ready %b at release (%0.3f ns)", wr_ready, $realtime));
      end
    join

    // after release
    repeat (AFTER_RELEASE) @(negedge clk);

    // read back
    for (int m = 0; m < MACROS; m++) begin
      address = known_in_macro(m);
      if (address >= 0) issue_read(address);
      @(negedge clk);
      if ($urandom_range(1)) begin
        idle_read();
        repeat ($urandom_range(2, 1)) @(negedge clk);
      end
    end
    settle();

    // rewrite words in doubt
    foreach (known[a]) if (!known[a]) write_word(a, {$urandom, $urandom});
    settle();
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int lengths [3] = '{1, 2, 4};
    errors = 0;
    edge_count = 0;
    push_edge = -1;
    drain_edge = -1;
    reset_edge = 0;
    recent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (known[a]) known[a] = 1'b0;
    rst_n = 1'b0;
    idle_read();
    idle_write();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    @(negedge clk);

    fill();
    random_traffic();
    for (int round = 0; round < 3; round++)
      for (int offset = 0; offset <= 5; offset++)
        foreach (lengths[i]) reset_case(offset, lengths[i], $urandom_range(2));
    random_traffic();

    $display("FIGURE reads checked %0d (%0d with the word's write buffered, %0d just after a reset), unchecked %0d",
             reads_checked, reads_buffered, reads_after_reset, reads_unchecked);
    $display("FIGURE reads checked per macro %0d %0d %0d %0d %0d, top word %0d", macro_checked[0], macro_checked[1],
             macro_checked[2], macro_checked[3], macro_checked[4], top_checked);
    $display("FIGURE writes %0d, stalled cycles %0d, resets %0d (%0d with reads in flight, %0d with pf_rvalid due)",
             writes, stalls, resets, resets_in_flight, resets_rvalid_due);
    foreach (macro_checked[m]) if (macro_checked[m] == 0) fail($sformatf("coverage: no read of GS%0d checked", m));
    if (top_checked == 0) fail("coverage: top word never read");
    if (resets_rvalid_due == 0) fail("coverage: no reset with pf_rvalid due");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
