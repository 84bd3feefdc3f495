// Configuration and status transfer between the APB clock and the pixel clock.
module dhz_cdc
  import dhz_pkg::*;
(
  // PCLK SIDE
  input  logic        pclk,
  input  logic        prst_n,
  input  dhz_cfg_t    cfg_registers,
  input  logic        commit,            // only while transfer_idle and clk_alive
  input  logic [3:0]  errors_clear,
  output logic        transfer_idle,
  output logic        busy,
  output logic        clk_alive,
  output logic        clk_ready,
  output dhz_status_t status,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  dhz_status_t status_live,       // errors carries event pulses
  output dhz_cfg_t    cfg_pending,
  output logic        cfg_fresh
);

  // CROSSING SIGNALS
  dhz_cfg_t    hold;                     // pclk, no reset
  logic        cfg_request;              // pclk
  logic        cfg_request_clk;
  logic        cfg_ack;                  // clk
  logic        cfg_ack_pclk;
  logic        clk_up;                   // clk
  logic        cfg_fresh_pclk;
  dhz_status_t snapshot;                 // clk, no reset
  logic        status_request;           // clk
  logic        status_request_pclk;
  logic        status_ack;               // pclk
  logic        status_ack_clk;

  // SYNCHRONIZERS INTO CLK
  dhz_sync u_sync_cfg_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_request),
    .q     (cfg_request_clk)
  );

  dhz_sync u_sync_status_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_clk)
  );

  // SYNCHRONIZERS INTO PCLK
  // These carry the state of the clk side, which presetn does not change, so
  // they have no reset and are valid in the first cycle after presetn ends.
  dhz_sync u_sync_cfg_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_pclk)
  );

  dhz_sync u_sync_clk_up (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (clk_up),
    .q     (clk_alive)
  );

  dhz_sync u_sync_cfg_fresh (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cfg_fresh),
    .q     (cfg_fresh_pclk)
  );

  dhz_sync u_sync_status_request (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_pclk)
  );

  // PCLK SIDE: CONFIGURATION TRANSFER
  // The hold bank is loaded only when idle, which waits for the first cycle
  // after presetn, because a request that presetn cut short may still be
  // taken on the clk side while the reset is held.
  logic awake;
  logic defaults_due;                    // presetn ended, hold not yet reloaded
  logic start;

  assign busy          = cfg_request | cfg_ack_pclk;
  assign transfer_idle = awake & ~busy;
  assign clk_ready     = cfg_fresh_pclk;

  assign start = transfer_idle & clk_alive & (commit | defaults_due | ~cfg_fresh_pclk);

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      awake        <= 1'b0;
      cfg_request  <= 1'b0;
      defaults_due <= 1'b1;
    end else begin
      awake <= 1'b1;

      if (start) begin
        cfg_request <= 1'b1;
      end else if (cfg_ack_pclk) begin
        cfg_request <= 1'b0;
      end

      if (transfer_idle | commit) begin
        defaults_due <= 1'b0;
      end
    end
  end

  // The hold bank loads only on a commit or a reload of the defaults, so its
  // clock is gated by those and its registers need no hold path.
  logic load_hold;
  logic pclk_hold;

  assign load_hold = commit | (transfer_idle & defaults_due);

  dhz_clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (load_hold),
    .test_enable (test_enable),
    .gclk        (pclk_hold)
  );

  always_ff @(posedge pclk_hold) begin
    hold <= commit ? cfg_registers : CFG_DEFAULT;
  end

  // CLK SIDE: PENDING BANK
  logic take;

  assign take = cfg_request_clk & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack     <= 1'b0;
      clk_up      <= 1'b0;
      cfg_fresh   <= 1'b0;
    end else begin
      cfg_ack <= cfg_request_clk;
      clk_up  <= 1'b1;
      if (take) begin
        cfg_fresh <= 1'b1;
      end
    end
  end

  // The pending bank loads only when a request is taken, so its clock is
  // gated by the take itself and its registers need no hold path.
  logic clk_pending;

  dhz_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (clk_pending)
  );

  always_ff @(posedge clk_pending or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= CFG_DEFAULT;
    end else begin
      cfg_pending <= hold;
    end
  end

  // CLK SIDE: STATUS SNAPSHOT
  // Snapshots wait for the fresh copy after rst_n. A status request that
  // rst_n cut short can still be copied up to two pclk cycles later, and the
  // fresh copy takes longer than that, so the snapshot is then stable.
  logic       send;
  logic [3:0] errors_pending;

  assign send = ~status_request & ~status_ack_clk & cfg_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      errors_pending <= '0;
    end else begin
      if (send) begin
        status_request <= 1'b1;
      end else if (status_ack_clk) begin
        status_request <= 1'b0;
      end

      errors_pending <= send ? 4'd0 : errors_pending | status_live.errors;
    end
  end

  // The snapshot loads only when it is sent, so its clock is gated by the
  // send and its registers need no hold path.
  logic clk_snapshot;

  dhz_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gclk        (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    snapshot        <= status_live;
    snapshot.errors <= errors_pending | status_live.errors;
  end

  // PCLK SIDE: STATUS REGISTERS
  logic copy;

  assign copy = status_request_pclk & ~status_ack;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status_ack <= 1'b0;
      status     <= '0;
    end else begin
      status_ack <= status_request_pclk;
      if (copy) begin
        status.recovering  <= snapshot.recovering;
        status.af_valid    <= snapshot.af_valid;
        status.frame_count <= snapshot.frame_count;
        status.airlight    <= snapshot.airlight;
      end
      status.errors <= (status.errors & ~errors_clear) | (copy ? snapshot.errors : 4'd0);
    end
  end

endmodule
