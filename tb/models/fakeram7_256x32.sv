// Simulation model of the PDK's 256x32 SRAM macro, writing data as given
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] words [256];

  // Read data is the word as it was before the edge. With an unknown
  // control input we lose every word that the edge may have written.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && !$isunknown(we_in) && !$isunknown(addr_in)) begin
      rd_out <= words[addr_in];
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        words[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          words[i] <= 'x;
        end
      end
    end
  end

endmodule
