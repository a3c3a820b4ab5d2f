// Properties of HIST_SAMPLES in release 1.3, for the proof in
// prove_samples.py. The checker is bound into dfe_histogram and reads its
// internal write-slot term and the registered all-ones term.
//
// Next state of the count, at every edge after the first:
//   clear      reset or a sweep at the edge before gives 0
//   increment  a write slot below 2^32 - 1 gives the count plus one
//   hold       at 2^32 - 1, and with no write slot, the count stays
// and at every write slot out of reset (the RTL's own two assertions,
// count_settled and full_term_current, restated for the prover):
//   settled    the count equals that of the edge before
//   full_term  the registered term equals the all-ones term of the count
// The only assumption is that reset is low at the first edge.
module hist_samples_props (
  input logic        clk,
  input logic        rst_n,
  input logic        sweep_now,
  input logic        write_now,
  input logic        samples_full,
  input logic [31:0] hist_samples
);

  logic        seen;
  logic        was_clear;
  logic        was_write;
  logic [31:0] was_count;

  initial seen = 1'b0;

  always_ff @(posedge clk) begin
    seen <= 1'b1;
    was_clear <= !rst_n || sweep_now;
    was_write <= rst_n && write_now;
    was_count <= hist_samples;
  end

  always_comb begin
    if (!seen) begin
      first_edge_in_reset: assume (!rst_n);
    end
    if (seen) begin
      if (was_clear) begin
        clear: assert (hist_samples == 32'd0);
      end else if (was_write && was_count != 32'hFFFF_FFFF) begin
        increment: assert (hist_samples == was_count + 32'd1);
      end else begin
        hold: assert (hist_samples == was_count);
      end
      if (rst_n && write_now) begin
        settled: assert (hist_samples == was_count);
      end
    end
    if (rst_n && write_now) begin
      full_term: assert (samples_full == &hist_samples);
    end
  end

endmodule

bind dfe_histogram hist_samples_props u_samples_props (.*);
