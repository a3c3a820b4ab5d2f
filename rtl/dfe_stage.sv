// Previous-word staging for the western tiles, on the lane-gated clock
module dfe_stage
  import dfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          eq_last,
  input  logic [8*REACH-1:0]   td_last,
  output logic [15:0]          ov_prev,
  output logic [8*REACH-1:0]   td_prev
);

  // Tiles send td_o = 0 until word 0 reaches R2, so word 0 sees the
  // previous word's decisions as 0 as well as its symbols.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ov_prev <= '0;
      td_prev <= '0;
    end else begin
      ov_prev <= eq_last;
      td_prev <= td_last;
    end
  end

endmodule
