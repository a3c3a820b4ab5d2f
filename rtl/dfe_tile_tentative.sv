// Tentative decisions over the two overlap symbols and the four own symbols.
//
// Every symbol after the first is sliced against all four possible prior
// decisions at once, and the chain then only picks one candidate per symbol,
// which leaves five 4:1 selects in series. The first overlap symbol has no
// prior and is sliced against the plain levels. As in the first-tap
// candidates, priors 2 and 3 use the mirrored thresholds of priors 1 and 0
// with ~x.
module dfe_tile_tentative (
  input  logic [5:0][7:0]        symbol_i,
  input  logic [7:0]             level_unit_i,
  input  logic [1:0][2:0][10:0]  slice_threshold_i,
  output logic [3:0][1:0]        decision_o
);

  logic signed [10:0] twice_unit;
  logic signed [10:0] first;
  logic [1:0] first_decision;
  logic [5:1][3:0][1:0] candidate;

  // First overlap symbol
  // x >= -2a is tested as ~x < 2a to avoid negating a.
  assign twice_unit = 11'(signed'(level_unit_i)) <<< 1;
  assign first = 11'(signed'(symbol_i[0]));

  always_comb begin
    if (first >= twice_unit)
      first_decision = 2'd3;
    else if (!first[10])
      first_decision = 2'd2;
    else if (~first < twice_unit)
      first_decision = 2'd1;
    else
      first_decision = 2'd0;
  end

  // Candidates per prior decision
  for (genvar k = 1; k < 6; k++) begin : g_symbol
    logic signed [10:0] value;
    logic signed [10:0] inverse;

    assign value = 11'(signed'(symbol_i[k]));
    assign inverse = ~value;

    for (genvar prior = 0; prior < 4; prior++) begin : g_prior
      logic [2:0] above;

      for (genvar j = 0; j < 3; j++) begin : g_slice
        if (prior < 2) begin : g_direct
          assign above[j] = value >= signed'(slice_threshold_i[prior][j]);
        end else begin : g_mirrored
          assign above[j] = inverse < signed'(slice_threshold_i[3-prior][2-j]);
        end
      end

      always_comb begin
        if (above[2])
          candidate[k][prior] = 2'd3;
        else if (above[1])
          candidate[k][prior] = 2'd2;
        else if (above[0])
          candidate[k][prior] = 2'd1;
        else
          candidate[k][prior] = 2'd0;
      end
    end
  end

  // Decision chain
  always_comb begin
    logic [1:0] prior;
    prior = first_decision;
    for (int k = 1; k < 6; k++) begin
      prior = candidate[k][prior];
      if (k >= 2)
        decision_o[k-2] = prior;
    end
  end

endmodule
