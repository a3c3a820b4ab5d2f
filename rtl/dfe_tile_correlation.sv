// Sign-sign correlation counters of the tile and their read port.
//
// A counted word adds, per coefficient, four products of +1 or -1, so every
// step is even and bit 0 of a counter is always 0. We keep bits 15:1 only and
// add (number of positive products - 2) to them. A product is positive when
// the error sign bit differs from the decision's sign bit, because error
// sign 1 means e < 0 while sign bit 1 means a positive level. The signs come
// in on their way into R10, and the number of positive products is
// registered with R10, so that a count is only an add.
module dfe_tile_correlation
  import dfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 pipe_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           error_sign_i,
  input  logic [3:0]           decision_sign_i,
  input  logic                 prior_sign_i,
  input  logic [N_TAIL+2:0]    tentative_sign_i,

  input  logic                 cc_clear_i,
  input  logic                 cc_count_i,
  input  logic [4:0]           cc_index_i,
  output logic [15:0]          cc_data_o
);

  // Products per coefficient
  // tentative_sign_i[i] belongs to t(4t+1-i), so tap j of symbol p is at 1-p+j.
  logic [N_COEF-1:0][3:0] positive;

  for (genvar p = 0; p < 4; p++) begin : g_symbol
    assign positive[0][p] = error_sign_i[p] ^ decision_sign_i[p];

    if (p == 0) begin : g_entry
      assign positive[1][p] = error_sign_i[p] ^ prior_sign_i;
    end else begin : g_inner
      assign positive[1][p] = error_sign_i[p] ^ decision_sign_i[p-1];
    end

    for (genvar j = 2; j < N_COEF; j++) begin : g_tap
      assign positive[j][p] = error_sign_i[p] ^ tentative_sign_i[1-p+j];
    end
  end

  // Counters
  logic counter_clk;
  logic [N_COEF-1:0][14:0] half_count;

  dfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (cc_count_i || cc_clear_i || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  for (genvar index = 0; index < N_COEF; index++) begin : g_counter
    logic [2:0] ones;
    logic [2:0] ones10;
    logic [14:0] step;

    assign ones = 3'(positive[index][0]) + 3'(positive[index][1]) + 3'(positive[index][2]) + 3'(positive[index][3]);

    always_ff @(posedge pipe_clk) begin
      if (!rst_n)
        ones10 <= '0;
      else
        ones10 <= ones;
    end

    assign step = 15'(signed'(ones10 - 3'd2));

    always_ff @(posedge counter_clk) begin
      if (!rst_n || cc_clear_i)
        half_count[index] <= '0;
      else
        half_count[index] <= half_count[index] + step;
    end
  end

  // Read port
  logic [14:0] selected;
  logic [14:0] read_half;

  always_comb begin
    selected = '0;
    for (int index = 0; index < N_COEF; index++)
      if (cc_index_i == 5'(index))
        selected = half_count[index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_half <= '0;
    else
      read_half <= selected;
  end

  assign cc_data_o = {read_half, 1'b0};

endmodule
