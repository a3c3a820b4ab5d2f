// Scan shift through every chain of the lane
module dfe_lane_scan_tb;

  localparam realtime PERIOD = 10ns;
  localparam int CHAINS = 16;
  localparam int TILES = 12;
  localparam int EXTRA = 128;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  dfe_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .eq_i       ('0),
    .dec_o      (),
    .err_o      (),
    .raw_i      ('0),
    .raw_o      (),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .ring_i     ('0),
    .ring_o     (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift together.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  initial begin
    string tile_chains;
    string lane_chains;
    int length [CHAINS];
    int shifts;
    bit pattern [CHAINS][$];
    int misses [CHAINS];
    int failed;

    if (!$value$plusargs("tile_chains=%s", tile_chains)) $fatal(1, "no +tile_chains=FILE");
    if (!$value$plusargs("lane_chains=%s", lane_chains)) $fatal(1, "no +lane_chains=FILE");

    // Chains 0 to 11 are the tiles' own, the others the top's.
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain < TILES) length[chain] = scan_chain_pkg::chain_length(tile_chains, "scan_in");
      else length[chain] = scan_chain_pkg::chain_length(lane_chains, $sformatf("scan_in[%0d]", chain));
      if (length[chain] + EXTRA > shifts) shifts = length[chain] + EXTRA;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      repeat (shifts) pattern[chain].push_back(1'($urandom));
      misses[chain] = 0;
    end

    // Bit i enters at edge i + 1 and leaves after edge i + length, once
    // inverted by each flop. Every flop starts unknown, so no known bit may
    // leave before the first.
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_count - 1];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (misses[chain] < 3) $display("chain %0d: a known bit after %0d shifts, before the chain is full", chain, edge_count);
            misses[chain]++;
          end
        end else if (scan_out[chain] !== (pattern[chain][edge_count - length[chain]] ^ length[chain][0])) begin
          if (misses[chain] < 3) $display("chain %0d: shift %0d gives %b", chain, edge_count, scan_out[chain]);
          misses[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain]) begin
        $error("chain %0d: %0d of %0d shifts wrong, %0d flops in the chain file", chain, misses[chain], shifts, length[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, the pattern leaves after exactly %0d shifts", chain, length[chain], length[chain]);
      end
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
