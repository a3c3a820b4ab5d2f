// Reset stretch and registered fan-out of the clk domain
module dfe_reset_tree #(
  parameter int LEAVES = 13,
  parameter int UNITS = 3
) (
  input  logic              clk,
  input  logic              sync_rst_n,
  output logic [LEAVES-1:0] leaf_rst_n,
  output logic [UNITS-1:0]  unit_rst_n
);

  // Edge 1 is the first with rst_n high: synchronizer 2, held_n 36, root 37, leaves 38, receivers 39, first word 40
  localparam int STRETCH = 33;

  logic [5:0] count;
  logic       held_n;
  logic       root_n;
  logic       top_leaf_n;

  // stretch
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      count <= '0;
      held_n <= 1'b0;
    end else if (!held_n) begin
      count <= count + 6'd1;
      held_n <= (count == 6'(STRETCH));
    end
  end

  // root
  always_ff @(posedge clk) begin
    root_n <= held_n;
  end

  // The leaves are equal copies, one per receiver so that each can be placed
  // next to it. Synthesis must keep them apart rather than merge them.
  always_ff @(posedge clk) begin
    leaf_rst_n <= {LEAVES{root_n}};
    top_leaf_n <= root_n;
  end

  // The top's own units take this extra stage where tiles and the control
  // unit have their input register, so every unit leaves reset at edge 39.
  always_ff @(posedge clk) begin
    unit_rst_n <= {UNITS{top_leaf_n}};
  end

endmodule
