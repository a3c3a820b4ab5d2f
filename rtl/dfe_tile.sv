// One tile of the lane: four symbols from input flops to output flops.
//
// R1 to R7 equalize the word under all four entry hypotheses, and the last
// decision of each hypothesis leaves as the tile map. The per-hypothesis
// results wait two cycles while the top resolves the boundary, and R10 keeps
// the one that hyp_i names. The signs of the tentative decisions travel
// along to R10 for the correlation counters.
module dfe_tile
  import dfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains are stitched after placement.
  input  logic                      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      scan_out,

  input  logic [31:0]               x_i,
  // verilator lint_off UNUSEDSIGNAL
  // Bit 0 of the first overlap symbol cannot change its decision, because
  // its thresholds 2a, 0 and -2a are even.
  input  logic [15:0]               ov_i,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      sel_i,

  input  logic [2*(N_TAIL+1)-1:0]   td_i,
  output logic [7:0]                td_o,

  input  logic                      cw_valid_i,
  input  logic                      cw_set_i,
  input  logic [4:0]                cw_index_i,
  input  logic [7:0]                cw_data_i,

  output logic [7:0]                map_o,
  input  logic [1:0]                hyp_i,
  output logic [7:0]                dec_o,
  output logic [3:0]                err_o,

  input  logic                      cc_clear_i,
  input  logic                      cc_count_i,
  input  logic [4:0]                cc_index_i,
  output logic [15:0]               cc_data_o,

  input  logic [1:0]                mon_symbol_i,
  output logic [1:0]                mon_level_o,
  output logic [5:0]                mon_bin_o,

  input  logic                      ctl_enable_i
);

  assign scan_out = 1'b0;

  // Local reset
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Pipeline clock
  logic pipe_clk;

  dfe_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (ctl_enable_i || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Coefficient sets
  logic [1:0][N_COEF-1:0][7:0] coefficient;
  logic [1:0][1:0][2:0][10:0] slice_threshold;
  logic [1:0][1:0][3:0][10:0] error_threshold;

  dfe_tile_coefficients u_coefficients (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cw_valid_i        (cw_valid_i),
    .cw_set_i          (cw_set_i),
    .cw_index_i        (cw_index_i),
    .cw_data_i         (cw_data_i),
    .coefficient_o     (coefficient),
    .slice_threshold_o (slice_threshold),
    .error_threshold_o (error_threshold)
  );

  // Word valid
  // The stages compute from their reset contents as soon as reset ends. We
  // clear the tentative decisions and R7 until the first word arrives, so
  // that the tail of tiles 0 to REACH-1 and the boundary loop start from
  // t = 0 and d = 0 as after reset.
  logic [6:1] valid;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= {valid[5:1], 1'b1};
  end

  // R1 input flops
  // The set selector is kept three times, for the level unit and for each
  // prior's slice thresholds, because one register can't drive their 74
  // selects in time.
  logic [3:0][7:0] symbol1;
  logic [15:1] overlap1;
  logic [2:0] set1;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      symbol1 <= '0;
      overlap1 <= '0;
      set1 <= '0;
    end else begin
      symbol1 <= x_i;
      overlap1 <= ov_i[15:1];
      set1 <= {3{sel_i}};
    end
  end

  // R2 tentative chain
  logic [3:0][1:0] tentative;
  logic [3:0][1:0] tentative2;
  logic [3:0][7:0] symbol2;
  logic set2;

  dfe_tile_tentative u_tentative (
    .symbol_i          ({symbol1, overlap1, 1'b0}),
    .level_unit_i      (coefficient[set1[0]][0]),
    .slice_threshold_i ({slice_threshold[set1[2]][1], slice_threshold[set1[1]][0]}),
    .decision_o        (tentative)
  );

  always_ff @(posedge pipe_clk) begin
    if (!reset_n || !valid[1])
      tentative2 <= '0;
    else
      tentative2 <= tentative;
  end

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      symbol2 <= '0;
      set2 <= 1'b0;
    end else begin
      symbol2 <= symbol1;
      set2 <= set1[0];
    end
  end

  assign td_o = tentative2;

  // R3 neighbor decisions and 3c of the word's set
  // The tail sums need of each decision t only its sign and whether it is
  // an outer level (c or 3c), so R3 keeps those two bits. history[i] is
  // t(4t+1-i).
  logic [N_TAIL+2:0][1:0] history;
  logic [N_TAIL+2:0] sign3;
  logic [N_TAIL+2:0] outer3;
  logic [3:0][7:0] symbol3;
  logic [N_TAIL-1:0][9:0] tap_triple;
  logic [N_TAIL-1:0][9:0] tap_triple3;

  assign history = {td_i, tentative2[0], tentative2[1]};

  for (genvar tap = 0; tap < N_TAIL; tap++) begin : g_triple
    logic signed [9:0] single;

    assign single = 10'(signed'(coefficient[set2][tap+2]));
    assign tap_triple[tap] = single + (single <<< 1);
  end

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      sign3 <= '0;
      outer3 <= '0;
      symbol3 <= '0;
      tap_triple3 <= '0;
    end else begin
      for (int i = 0; i <= N_TAIL + 2; i++) begin
        sign3[i] <= history[i][1];
        outer3[i] <= history[i][1] == history[i][0];
      end
      symbol3 <= symbol2;
      tap_triple3 <= tap_triple;
    end
  end

  // The set selector is kept four times, each copy selecting the taps of
  // one residue modulo 4, so that no register drives all 152 selects.
  logic [3:0] set3;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n)
      set3 <= '0;
    else
      set3 <= {4{set2}};
  end

  // R4 and R5 tail sums
  logic [3:0][10:0] cancelled5;
  logic [N_TAIL-1:0][7:0] tap3;

  for (genvar tap = 0; tap < N_TAIL; tap++) begin : g_tap
    assign tap3[tap] = coefficient[set3[tap%4]][tap+2];
  end

  logic [N_TAIL+2:0] sign4;

  for (genvar p = 0; p < 4; p++) begin : g_tail
    dfe_tile_tail_sum u_tail_sum (
      .clk          (pipe_clk),
      .rst_n        (reset_n),
      .symbol_i     (symbol3[p]),
      .sign_i       (sign3[3-p+N_TAIL-1:3-p]),
      .outer_i      (outer3[3-p+N_TAIL-1:3-p]),
      .tap_i        (tap3),
      .tap_triple_i (tap_triple3),
      .late_sign_i  (sign4[3-p+N_TAIL-1:3-p]),
      .cancelled_o  (cancelled5[p])
    );
  end

  logic set4;
  logic set5;
  logic [N_TAIL+2:0] sign5;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      set4 <= 1'b0;
      set5 <= 1'b0;
      sign4 <= '0;
      sign5 <= '0;
    end else begin
      set4 <= set3[0];
      set5 <= set4;
      sign4 <= sign3;
      sign5 <= sign4;
    end
  end

  // R6 first-tap candidates
  logic [3:0][3:0][1:0] candidate_decision;
  logic [3:0][3:0] candidate_error;

  for (genvar p = 0; p < 4; p++) begin : g_candidates
    dfe_tile_candidates u_candidates (
      .cancelled_i       (cancelled5[p]),
      .slice_threshold_i (slice_threshold[set5]),
      .error_threshold_i (error_threshold[set5]),
      .decision_o        (candidate_decision[p]),
      .error_sign_o      (candidate_error[p])
    );
  end

  logic [3:0][3:0][1:0] candidate_decision6;
  logic [3:0][3:0] candidate_error6;
  logic [10:0] monitor_value6;
  logic [1:0] monitor_symbol6;
  logic set6;
  logic [N_TAIL+2:0] sign6;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      candidate_decision6 <= '0;
      candidate_error6 <= '0;
      monitor_value6 <= '0;
      monitor_symbol6 <= '0;
      set6 <= 1'b0;
      sign6 <= '0;
    end else begin
      candidate_decision6 <= candidate_decision;
      candidate_error6 <= candidate_error;
      monitor_value6 <= cancelled5[mon_symbol_i];
      monitor_symbol6 <= mon_symbol_i;
      set6 <= set5;
      sign6 <= sign5;
    end
  end

  // R7 decision chain per hypothesis
  logic [3:0][3:0][1:0] chain_decision;
  logic [3:0][3:0] chain_error;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic [1:0] prior;
      prior = 2'(h);
      for (int p = 0; p < 4; p++) begin
        chain_decision[h][p] = candidate_decision6[p][prior];
        chain_error[h][p] = candidate_error6[p][prior];
        prior = chain_decision[h][p];
      end
    end
  end

  // Histogram bin of the sampled symbol for each prior decision
  logic [3:0][1:0] monitor_decision;
  logic [3:0][5:0] monitor_bin;

  assign monitor_decision = candidate_decision6[monitor_symbol6];

  // Priors 2 and 3 add the mirrored threshold instead of subtracting.
  for (genvar prior = 0; prior < 4; prior++) begin : g_bin
    logic signed [11:0] error;

    if (prior < 2) begin : g_direct
      assign error = 12'(signed'(monitor_value6)) - 12'(signed'(error_threshold[set6][prior][monitor_decision[prior]]));
    end else begin : g_mirrored
      assign error = 12'(signed'(monitor_value6)) + 12'(signed'(error_threshold[set6][3-prior][2'd3-monitor_decision[prior]]));
    end

    always_comb begin
      if (error < -12'sd32)
        monitor_bin[prior] = 6'd0;
      else if (error > 12'sd31)
        monitor_bin[prior] = 6'd63;
      else
        monitor_bin[prior] = error[5:0] ^ 6'h20;
    end
  end

  logic [3:0][3:0][1:0] decision7;
  logic [3:0][3:0] error7;
  logic [3:0][5:0] bin7;
  logic [1:0] monitor_symbol7;
  logic [N_TAIL+2:0] sign7;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n || !valid[6]) begin
      decision7 <= '0;
      error7 <= '0;
      bin7 <= '0;
      monitor_symbol7 <= '0;
      sign7 <= '0;
    end else begin
      decision7 <= chain_decision;
      error7 <= chain_error;
      bin7 <= monitor_bin;
      monitor_symbol7 <= monitor_symbol6;
      sign7 <= sign6;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_map
    assign map_o[2*h+1:2*h] = decision7[h][3];
  end

  // Delay to meet hyp_i
  // Decisions are Gray coded here, once per hypothesis, so that hyp_i reaches
  // R10 through one select only.
  logic [3:0][3:0][1:0] gray8;
  logic [3:0][7:0] monitor8;
  logic [3:0][3:0][1:0] gray;
  logic [3:0][7:0] monitor;

  for (genvar h = 0; h < 4; h++) begin : g_hypothesis
    logic [1:0] level;
    logic [1:0] prior;

    for (genvar p = 0; p < 4; p++) begin : g_gray
      assign gray[h][p] = {decision7[h][p][1], decision7[h][p][1] ^ decision7[h][p][0]};
    end

    assign level = decision7[h][monitor_symbol7];
    assign prior = (monitor_symbol7 == 2'd0) ? 2'(h) : decision7[h][monitor_symbol7 - 2'd1];
    assign monitor[h] = {level, bin7[prior]};
  end

  logic [3:0][3:0] error8;
  logic [N_TAIL+2:0] sign8;
  logic [3:0][3:0][1:0] gray9;
  logic [3:0][3:0] error9;
  logic [3:0][7:0] monitor9;
  logic [N_TAIL+2:0] sign9;

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      gray8 <= '0;
      error8 <= '0;
      monitor8 <= '0;
      sign8 <= '0;
      gray9 <= '0;
      error9 <= '0;
      monitor9 <= '0;
      sign9 <= '0;
    end else begin
      gray8 <= gray;
      error8 <= error7;
      monitor8 <= monitor;
      sign8 <= sign7;
      gray9 <= gray8;
      error9 <= error8;
      monitor9 <= monitor8;
      sign9 <= sign8;
    end
  end

  // R10 final select
  logic [3:0][1:0] final_gray;
  logic [3:0] final_error;

  assign final_gray = gray9[hyp_i];
  assign final_error = error9[hyp_i];

  always_ff @(posedge pipe_clk) begin
    if (!reset_n) begin
      dec_o <= '0;
      err_o <= '0;
      mon_level_o <= '0;
      mon_bin_o <= '0;
    end else begin
      dec_o <= final_gray;
      err_o <= final_error;
      {mon_level_o, mon_bin_o} <= monitor9[hyp_i];
    end
  end

  // Correlation counters
  // They take the word on its way into R10 and keep their part of R10
  // themselves. Bit 1 of a Gray code is the sign bit of the natural code.
  dfe_tile_correlation u_correlation (
    .clk              (clk),
    .pipe_clk         (pipe_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .error_sign_i     (final_error),
    .decision_sign_i  ({final_gray[3][1], final_gray[2][1], final_gray[1][1], final_gray[0][1]}),
    .prior_sign_i     (hyp_i[1]),
    .tentative_sign_i (sign9),
    .cc_clear_i       (cc_clear_i),
    .cc_count_i       (cc_count_i),
    .cc_index_i       (cc_index_i),
    .cc_data_o        (cc_data_o)
  );

endmodule
