// Stand-ins for the two library parts inside dfe_histogram, for the proof
// in prove_samples.py only. The count does not depend on either: the clock
// gate passes the clock, and the SRAM's read data are free at every edge.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  (* anyseq *) logic [31:0] any_data;
  assign rd_out = any_data;
endmodule
