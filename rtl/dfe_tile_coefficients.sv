// Tile copy of both coefficient sets and their derived thresholds.
//
// Every coefficient has its own clock gate, opened by a write to it or by
// reset. A write to a or c1 copies that set's a and c1 into one shared
// operand register at the next edge, and the set's thresholds load from the
// adder bank behind it one edge later. Only one set can be written per
// cycle, so one bank serves both.
module dfe_tile_coefficients
  import dfe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             cw_valid_i,
  input  logic                             cw_set_i,
  input  logic [4:0]                       cw_index_i,
  input  logic [7:0]                       cw_data_i,

  output logic [1:0][N_COEF-1:0][7:0]      coefficient_o,
  output logic [1:0][1:0][2:0][10:0]       slice_threshold_o,
  output logic [1:0][1:0][3:0][10:0]       error_threshold_o
);

  localparam int LEVEL [4] = '{-3, -1, 1, 3};

  // Two's complement width of c1 * first_scale + a * unit_scale over all 8-bit c1 and a
  function automatic int span_width(int first_scale, int unit_scale);
    int high;
    int low;
    int width;
    high = ((first_scale >= 0) ? 127 * first_scale : -128 * first_scale)
         + ((unit_scale >= 0) ? 127 * unit_scale : -128 * unit_scale);
    low = ((first_scale >= 0) ? -128 * first_scale : 127 * first_scale)
        + ((unit_scale >= 0) ? -128 * unit_scale : 127 * unit_scale);
    width = 1;
    while (high >= (1 << (width - 1)) || low < -(1 << (width - 1)))
      width++;
    return width;
  endfunction

  // Coefficient registers
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar index = 0; index < N_COEF; index++) begin : g_coefficient
      localparam logic [7:0] RESET_VALUE = (index == 0) ? RESET_LEVEL_UNIT : 8'sd0;

      logic write;
      logic coefficient_clk;
      logic [7:0] value;

      assign write = cw_valid_i && (cw_set_i == 1'(set)) && (cw_index_i == 5'(index));

      dfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
      );

      always_ff @(posedge coefficient_clk) begin
        if (!rst_n)
          value <= RESET_VALUE;
        else
          value <= cw_data_i;
      end

      assign coefficient_o[set][index] = value;
    end
  end

  // Update requests
  logic update_pending;
  logic update_set;
  logic load_pending;
  logic load_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      update_set <= 1'b0;
      load_pending <= 1'b0;
      load_set <= 1'b0;
    end else begin
      update_pending <= cw_valid_i && (cw_index_i < 5'd2);
      update_set <= cw_set_i;
      load_pending <= update_pending;
      load_set <= update_set;
    end
  end

  // Operand register
  // Neither this nor the threshold registers have a reset value of their
  // own. Reset opens their gates, and with update_set at 0 they fill from
  // set A, which is right for both sets because the sets reset alike. Reset
  // must therefore last three edges.
  logic operand_clk;
  logic signed [7:0] level_unit;
  logic signed [7:0] first_tap;

  dfe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (update_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    level_unit <= coefficient_o[update_set][0];
    first_tap <= coefficient_o[update_set][1];
  end

  // Threshold arithmetic
  logic signed [10:0] first_tap_term [2];
  logic signed [10:0] level_term [4];
  logic signed [10:0] twice_unit;
  // verilator lint_off UNUSEDSIGNAL
  // Bits 1:0 and the bits above each threshold's width are not stored.
  logic [1:0][2:0][10:0] slice_next;
  logic [1:0][3:0][10:0] error_next;
  // verilator lint_on UNUSEDSIGNAL

  assign twice_unit = 11'(level_unit) <<< 1;

  always_comb begin
    for (int h = 0; h < 2; h++)
      first_tap_term[h] = 11'(first_tap * LEVEL[h]);
    for (int d = 0; d < 4; d++)
      level_term[d] = 11'(level_unit * LEVEL[d]);
    for (int h = 0; h < 2; h++) begin
      slice_next[h][0] = first_tap_term[h] - twice_unit;
      slice_next[h][1] = first_tap_term[h];
      slice_next[h][2] = first_tap_term[h] + twice_unit;
      for (int d = 0; d < 4; d++)
        error_next[h][d] = first_tap_term[h] + level_term[d];
    end
  end

  // Threshold registers
  // Only priors 0 and 1 (levels -3 and -1) are kept. The thresholds of
  // priors 2 and 3 are their negatives, slice(3-h, k) = -slice(h, 2-k) and
  // error(3-h, 3-d) = -error(h, d), and the comparators use ~y for them.
  // A threshold is stored at its own width and without bits 1:0. Those
  // follow from a and c1 modulo 4 and many thresholds share them, so they
  // are formed from the coefficient registers instead.
  for (genvar set = 0; set < 2; set++) begin : g_thresholds
    logic threshold_clk;
    logic [1:0] unit_low;
    logic [1:0] first_low;

    dfe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load_pending && (load_set == 1'(set))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    assign unit_low = coefficient_o[set][0][1:0];
    assign first_low = coefficient_o[set][1][1:0];

    for (genvar h = 0; h < 2; h++) begin : g_prior
      for (genvar k = 0; k < 3; k++) begin : g_slice
        localparam int WIDTH = span_width(LEVEL[h], 2 * (k - 1));

        logic [WIDTH-1:2] stored;
        logic [1:0] low;

        always_ff @(posedge threshold_clk)
          stored <= slice_next[h][k][WIDTH-1:2];

        assign low = 2'(first_low * 2'(LEVEL[h]) + unit_low * 2'(2 * (k - 1)));
        assign slice_threshold_o[set][h][k] = 11'(signed'({stored, low}));
      end

      for (genvar d = 0; d < 4; d++) begin : g_error
        localparam int WIDTH = span_width(LEVEL[h], LEVEL[d]);

        logic [WIDTH-1:2] stored;
        logic [1:0] low;

        always_ff @(posedge threshold_clk)
          stored <= error_next[h][d][WIDTH-1:2];

        assign low = 2'(first_low * 2'(LEVEL[h]) + unit_low * 2'(LEVEL[d]));
        assign error_threshold_o[set][h][d] = 11'(signed'({stored, low}));
      end
    end
  end

endmodule
