// Lane-wide sizes
package dfe_pkg;

`ifdef DFE_N_TAIL
  localparam int N_TAIL = `DFE_N_TAIL;
`else
  localparam int N_TAIL = 19;
`endif

  localparam int N_COEF = N_TAIL + 2;
  localparam int N_TILES = 12;
  localparam int SYMBOLS = 4 * N_TILES;

  // Tiles reached by the tail taps: ceil((N_TAIL + 1) / 4)
  localparam int REACH = (N_TAIL + 4) / 4;

  localparam logic signed [7:0] RESET_LEVEL_UNIT = 8'sd32;

endpackage
