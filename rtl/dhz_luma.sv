// Luma and dark value of each qualified pixel, stage r2.
module dhz_luma (
  input  logic        clk,
  input  logic        rst_n,

  // QUALIFIED PIXEL (s1)
  input  logic        px_valid,
  input  logic        px_sof,
  input  logic        px_eol,
  input  logic [29:0] px_rgb,
  input  logic [10:0] px_col,
  input  logic [9:0]  px_line,
  input  logic        px_pass,

  // LUMA STAGE (r2)
  output logic        lu_valid,
  output logic        lu_sof,
  output logic        lu_eol,
  output logic [29:0] lu_rgb,
  output logic [10:0] lu_col,
  output logic [9:0]  lu_line,
  output logic        lu_pass,
  output logic [7:0]  luma,
  output logic [9:0]  dark
);

  // CHANNELS
  logic [9:0] red;
  logic [9:0] green;
  logic [9:0] blue;

  assign red   = px_rgb[29:20];
  assign green = px_rgb[19:10];
  assign blue  = px_rgb[9:0];

  // WEIGHTED SUM
  logic [8:0] rounded;
  logic [7:0] luma_next;

  assign rounded   = 9'((19'd77 * red + 19'd150 * green + 19'd29 * blue + 19'd512) >> 10);
  assign luma_next = rounded[8] ? 8'd255 : rounded[7:0];

  // MINIMUM
  logic [9:0] red_green;
  logic [9:0] dark_next;

  assign red_green = (red < green) ? red : green;
  assign dark_next = (red_green < blue) ? red_green : blue;

  // STAGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lu_valid <= 1'b0;
      lu_sof   <= 1'b0;
      lu_eol   <= 1'b0;
      lu_rgb   <= '0;
      lu_col   <= '0;
      lu_line  <= '0;
      lu_pass  <= 1'b0;
      luma     <= '0;
      dark     <= '0;
    end else begin
      lu_valid <= px_valid;
      lu_sof   <= px_sof;
      lu_eol   <= px_eol;
      lu_rgb   <= px_rgb;
      lu_col   <= px_col;
      lu_line  <= px_line;
      lu_pass  <= px_pass;
      luma     <= luma_next;
      dark     <= dark_next;
    end
  end

endmodule
