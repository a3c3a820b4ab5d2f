// Raw-sample pass-through, two flop stages
module dfe_raw_pipe #(
  parameter int WIDTH = 336
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] raw_i,
  output logic [WIDTH-1:0] raw_o
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
      raw_o <= '0;
    end else begin
      first <= raw_i;
      raw_o <= first;
    end
  end

endmodule
