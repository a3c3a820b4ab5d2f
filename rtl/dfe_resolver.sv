// Boundary resolver, stages R8 and R9
//
// Each tile map gives the tile's last decision for every hypothesis of the
// decision before its first symbol. R8 composes the maps of tiles 0-3, 4-7
// and 8-11 into three group maps, and keeps the partial compositions inside
// each group. R9 runs the one-cycle loop from the previous word's last
// decision through the three group maps, and looks up every tile's entry
// hypothesis from the loop's intermediate values and the partial maps.
module dfe_resolver
  import dfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [8*N_TILES-1:0]   map_i,
  output logic [2*N_TILES-1:0]   hyp_o
);

  localparam int GROUPS = N_TILES / 4;

  // entry h of a map is map[2h+1:2h]
  function automatic logic [1:0] apply(input logic [7:0] map, input logic [1:0] h);
    return map[2*h +: 2];
  endfunction

  // first, then second
  function automatic logic [7:0] compose(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] result;
    for (int h = 0; h < 4; h++) begin
      result[2*h +: 2] = apply(second, first[2*h +: 2]);
    end
    return result;
  endfunction

  logic [7:0] group_map [GROUPS];
  logic [7:0] prefix    [GROUPS][3];
  logic [7:0] group_next  [GROUPS];
  logic [7:0] prefix_next [GROUPS][3];

  logic [1:0] d_last;
  logic [1:0] entry [GROUPS];

  // R8 group and prefix maps
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      prefix_next[g][0] = map_i[8*(4*g) +: 8];
      prefix_next[g][1] = compose(prefix_next[g][0], map_i[8*(4*g+1) +: 8]);
      prefix_next[g][2] = compose(prefix_next[g][1], map_i[8*(4*g+2) +: 8]);
      group_next[g] = compose(prefix_next[g][2], map_i[8*(4*g+3) +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        group_map[g] <= '0;
        prefix[g][0] <= '0;
        prefix[g][1] <= '0;
        prefix[g][2] <= '0;
      end else begin
        group_map[g] <= group_next[g];
        prefix[g][0] <= prefix_next[g][0];
        prefix[g][1] <= prefix_next[g][1];
        prefix[g][2] <= prefix_next[g][2];
      end
    end
  end

  // R9 boundary loop: one register and three selects, nothing more
  always_comb begin
    entry[0] = d_last;
    for (int g = 1; g < GROUPS; g++) begin
      entry[g] = apply(group_map[g-1], entry[g-1]);
    end
  end

  // Tiles send all-zero maps until word 0 reaches R7, so d_last holds its
  // reset value 0 until word 0 enters R9.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_last <= '0;
    end else begin
      d_last <= apply(group_map[GROUPS-1], entry[GROUPS-1]);
    end
  end

  // R9 entry hypotheses
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        hyp_o[2*(4*g) +: 8] <= '0;
      end else begin
        hyp_o[2*(4*g) +: 2] <= entry[g];
        hyp_o[2*(4*g+1) +: 2] <= apply(prefix[g][0], entry[g]);
        hyp_o[2*(4*g+2) +: 2] <= apply(prefix[g][1], entry[g]);
        hyp_o[2*(4*g+3) +: 2] <= apply(prefix[g][2], entry[g]);
      end
    end
  end

endmodule
