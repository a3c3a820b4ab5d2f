// Adaptation engine and coefficient integrators.
// Rounds are counted in taken words: the first W words of a round are
// flagged for the tiles' correlation counters, and after the last of them
// has been counted the engine reads the twelve tiles one counter at a time,
// sums them over a short pipeline and updates the integrators. On a commit
// round the integrators' top bits are then written to the inactive set, and
// the set selector flips for the first word of the next round.
module dfe_adapt
  import dfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pin_rst_n,
  input  logic                        scan_en,

  input  logic                        lane_on,
  input  logic                        start,
  input  logic                        stop,
  input  logic [11:0]                 window,
  input  logic [7:0]                  every,
  input  logic [7:0]                  limit,
  input  logic [N_COEF-1:0][7:0]      active_set,

  output logic                        cc_clear,
  output logic                        cc_count,
  output logic [4:0]                  cc_index,
  input  logic [16*N_TILES-1:0]       cc_data,

  output logic                        running,
  output logic                        flip_pending,
  output logic                        flip,
  output logic [31:0]                 rounds,
  output logic [N_COEF-1:0][19:0]     integrators,
  output logic                        commit_write,
  output logic [4:0]                  commit_index,
  output logic [7:0]                  commit_data
);

  localparam logic [4:0] LAST_INDEX = 5'(N_COEF - 1);
  localparam logic signed [20:0] INTEGRATOR_MAX = 21'sd524287;
  localparam logic signed [20:0] INTEGRATOR_MIN = -21'sd524288;
  localparam logic signed [20:0] LEVEL_UNIT_MIN = 21'sd4096;

  // Start wins over a stop in the same cycle
  logic halt;

  assign halt = stop && !start;

  // Round position
  // The counts of the last window word W-1 are added when word W+8 is taken,
  // so the read begins with word W+9. Word W+127 ends the round. Both marks
  // are registered, which is safe because the window is never written while
  // adaptation runs and a start comes many cycles after any such write.
  logic [12:0] round_word;
  logic [12:0] word_index;
  logic [12:0] read_word;
  logic [12:0] last_word;
  logic        counting;
  logic        round_end;
  logic        last_round;
  logic        read_start;

  assign word_index = start ? 13'd0 : round_word;
  assign counting = running || flip_pending;
  assign round_end = lane_on && counting && !start && (round_word == last_word);
  assign last_round = (limit != 8'd0) && (rounds + 32'd1 == {24'd0, limit});
  assign read_start = lane_on && running && !halt && (round_word == read_word);
  assign flip = round_end && flip_pending;

  always_ff @(posedge clk) begin
    read_word <= {1'b0, window} + 13'd9;
    last_word <= {1'b0, window} + 13'd127;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_word <= '0;
    end else if (start) begin
      round_word <= lane_on ? 13'd1 : 13'd0;
    end else if (lane_on && counting) begin
      round_word <= round_end ? 13'd0 : round_word + 13'd1;
    end
  end

  // Rounds and commits
  logic [7:0] commit_phase;
  logic       commit_round;

  assign commit_round = (every != 8'd0) && (commit_phase + 8'd1 == every);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rounds <= '0;
      commit_phase <= '0;
    end else if (start) begin
      running <= 1'b1;
      rounds <= '0;
      commit_phase <= '0;
    end else if (halt) begin
      running <= 1'b0;
    end else if (round_end && running) begin
      rounds <= rounds + 32'd1;
      commit_phase <= commit_round ? 8'd0 : commit_phase + 8'd1;
      if (last_round) begin
        running <= 1'b0;
      end
    end
  end

  // Window flags
  // One flag per word in R1 to R9, shifted only on taken words, so cc_count
  // comes in the cycle after the flagged word entered R10.
  logic [8:0] window_flags;
  logic       in_window;

  assign in_window = (start || running) && (word_index < {1'b0, window});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_flags <= '0;
      cc_count <= 1'b0;
    end else if (halt) begin
      window_flags <= '0;
      cc_count <= 1'b0;
    end else begin
      if (lane_on) begin
        window_flags <= {window_flags[7:0], in_window};
      end
      cc_count <= lane_on && window_flags[8];
    end
  end

  // Counter read
  logic read_active;
  logic read_last;

  assign read_last = read_active && (cc_index == LAST_INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      cc_index <= '0;
      cc_clear <= 1'b0;
    end else begin
      cc_clear <= start || (read_last && !halt);
      if (halt) begin
        read_active <= 1'b0;
      end else if (read_start) begin
        read_active <= 1'b1;
        cc_index <= '0;
      end else if (read_active) begin
        if (read_last) begin
          read_active <= 1'b0;
        end else begin
          cc_index <= cc_index + 5'd1;
        end
      end
    end
  end

  // Sum pipeline
  // cc_data arrives one cycle after cc_index and has crossed the array, so it
  // is registered once more before the adders.
  logic [4:1]                stage_valid;
  logic [4:1][4:0]           stage_index;
  logic [16*N_TILES-1:0]     counts;
  logic signed [17:0]        partial_sum [4];
  logic signed [19:0]        total;
  logic signed [19:0]        selected;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], read_active};
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= {stage_index[3:1], cc_index};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      counts <= cc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int group = 0; group < 4; group++) begin
        partial_sum[group] <= 18'(signed'(counts[48*group +: 16]))
                            + 18'(signed'(counts[48*group + 16 +: 16]))
                            + 18'(signed'(counts[48*group + 32 +: 16]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      total <= 20'(partial_sum[0]) + 20'(partial_sum[1]) + 20'(partial_sum[2]) + 20'(partial_sum[3]);
      for (int i = 0; i < N_COEF; i++) begin
        if (stage_index[3] == 5'(i)) begin
          selected <= integrators[i];
        end
      end
    end
  end

  // Integrator update
  logic signed [20:0] raw_sum;
  logic signed [20:0] lower_bound;
  logic [19:0]        updated;

  assign raw_sum = 21'(selected) + 21'(total);
  assign lower_bound = (stage_index[4] == 5'd0) ? LEVEL_UNIT_MIN : INTEGRATOR_MIN;

  always_comb begin
    if (raw_sum > INTEGRATOR_MAX) begin
      updated = INTEGRATOR_MAX[19:0];
    end else if (raw_sum < lower_bound) begin
      updated = lower_bound[19:0];
    end else begin
      updated = raw_sum[19:0];
    end
  end

  // Integrators, one clock gate each
  for (genvar i = 0; i < N_COEF; i++) begin : g_integrator
    logic        update_here;
    logic        integrator_clk;
    logic [19:0] value;

    assign update_here = stage_valid[4] && !halt && (stage_index[4] == 5'(i));

    dfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || start || update_here),
      .test_enable (scan_en),
      .gated_clk   (integrator_clk)
    );

    always_ff @(posedge integrator_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (start) begin
        value <= {active_set[i], 12'h800};
      end else begin
        value <= updated;
      end
    end

    assign integrators[i] = value;
  end

  // Commit
  // A commit starts after the last integrator update of its round and, once
  // started, completes even if adaptation is stopped.
  logic       commit_active;
  logic [4:0] commit_count;
  logic       commit_begin;

  assign commit_begin = stage_valid[4] && !halt && (stage_index[4] == LAST_INDEX) && commit_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_active <= 1'b0;
      commit_count <= '0;
      commit_write <= 1'b0;
      commit_index <= '0;
      commit_data <= '0;
      flip_pending <= 1'b0;
    end else begin
      if (commit_begin) begin
        commit_active <= 1'b1;
        commit_count <= '0;
        flip_pending <= 1'b1;
      end else if (commit_active) begin
        if (commit_count == LAST_INDEX) begin
          commit_active <= 1'b0;
        end else begin
          commit_count <= commit_count + 5'd1;
        end
      end else if (flip) begin
        flip_pending <= 1'b0;
      end

      commit_write <= commit_active;
      if (commit_active) begin
        commit_index <= commit_count;
        for (int i = 0; i < N_COEF; i++) begin
          if (commit_count == 5'(i)) begin
            commit_data <= integrators[i][19:12];
          end
        end
      end
    end
  end

  // Every step of a round fits in its 128 overhead words
  read_before_next_window: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    read_start |-> !read_active && (stage_valid == '0) && !commit_active && !commit_write
  );

  commit_done_before_flip: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    flip |-> !commit_active && !commit_write
  );

  clear_apart_from_count: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    !(cc_clear && cc_count)
  );

endmodule
