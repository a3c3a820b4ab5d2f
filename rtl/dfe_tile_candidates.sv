// First-tap decision and error sign of one symbol for each prior decision.
//
// Thresholds are given for priors 0 and 1 only. For priors 2 and 3 the
// thresholds are the negatives of those, so y >= -s is tested as ~y < s and
// y < -e as ~y >= e, with ~y = -y - 1.
module dfe_tile_candidates (
  input  logic [10:0]              cancelled_i,
  input  logic [1:0][2:0][10:0]    slice_threshold_i,
  input  logic [1:0][3:0][10:0]    error_threshold_i,
  output logic [3:0][1:0]          decision_o,
  output logic [3:0]               error_sign_o
);

  logic signed [10:0] value;
  logic signed [10:0] inverse;

  assign value = cancelled_i;
  assign inverse = ~value;

  for (genvar prior = 0; prior < 4; prior++) begin : g_prior
    logic [2:0] above;
    logic [3:0] below;

    if (prior < 2) begin : g_direct
      for (genvar k = 0; k < 3; k++) begin : g_slice
        assign above[k] = value >= signed'(slice_threshold_i[prior][k]);
      end

      for (genvar d = 0; d < 4; d++) begin : g_error
        assign below[d] = value < signed'(error_threshold_i[prior][d]);
      end
    end else begin : g_mirrored
      for (genvar k = 0; k < 3; k++) begin : g_slice
        assign above[k] = inverse < signed'(slice_threshold_i[3-prior][2-k]);
      end

      for (genvar d = 0; d < 4; d++) begin : g_error
        assign below[d] = inverse >= signed'(error_threshold_i[3-prior][3-d]);
      end
    end

    always_comb begin
      if (above[2])
        decision_o[prior] = 2'd3;
      else if (above[1])
        decision_o[prior] = 2'd2;
      else if (above[0])
        decision_o[prior] = 2'd1;
      else
        decision_o[prior] = 2'd0;
    end

    assign error_sign_o[prior] = below[decision_o[prior]];
  end

endmodule
