// Reset synchronizer: asynchronous assertion, release after two clock edges.
module dhz_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // test mode holds the reset released, so scan shifts through every flop
  assign rst_n = released | test_mode;

endmodule
