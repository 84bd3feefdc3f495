// Shared types and constants of the haze-removal engine.
package dhz_pkg;

  // CONFIGURATION BANK
  typedef struct packed {
    logic             enable;
    logic [10:0]      width;
    logic [9:0]       height;
    logic [7:0]       omega;
    logic [7:0]       t0;
    logic [8:0]       alpha;
    logic [19:0]      eps;
    logic [15:0][7:0] range_table;    // entry k in range_table[k]
  } dhz_cfg_t;

  localparam dhz_cfg_t CFG_DEFAULT = '{
    enable:      1'b1,
    width:       11'd1280,
    height:      10'd960,
    omega:       8'd243,
    t0:          8'd26,
    alpha:       9'd32,
    eps:         20'd5184,
    range_table: {8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd2, 8'd3,
                  8'd4, 8'd10, 8'd18, 8'd32, 8'd55, 8'd90, 8'd140, 8'd255}
  };

  // STATUS SNAPSHOT
  typedef struct packed {
    logic        recovering;
    logic        af_valid;
    logic [31:0] frame_count;
    logic [29:0] airlight;
    logic [3:0]  errors;              // 0 line, 1 short, 2 early, 3 window
  } dhz_status_t;

  // GRID AND PIPELINE
  localparam int AMIN          = 64;
  localparam int LATENCY       = 18;
  localparam int STORE_PITCH   = 41;  // words per node row in the grid store

endpackage
