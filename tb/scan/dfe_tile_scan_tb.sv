// Scan shift through the tile's chain
module dfe_tile_scan_tb;

  localparam realtime PERIOD = 10ns;
  localparam int EXTRA = 128;

  logic clk = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  dfe_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .x_i          ('0),
    .ov_i         ('0),
    .sel_i        (1'b0),
    .td_i         ('0),
    .td_o         (),
    .cw_valid_i   (1'b0),
    .cw_set_i     (1'b0),
    .cw_index_i   ('0),
    .cw_data_i    ('0),
    .map_o        (),
    .hyp_i        ('0),
    .dec_o        (),
    .err_o        (),
    .cc_clear_i   (1'b0),
    .cc_count_i   (1'b0),
    .cc_index_i   ('0),
    .cc_data_o    (),
    .mon_symbol_i ('0),
    .mon_level_o  (),
    .mon_bin_o    (),
    .ctl_enable_i (1'b0)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    string chains;
    int length;
    int shifts;
    bit pattern [$];
    int misses;

    if (!$value$plusargs("chains=%s", chains)) $fatal(1, "no +chains=FILE");
    length = scan_chain_pkg::chain_length(chains, "scan_in");
    shifts = length + EXTRA;
    repeat (shifts) pattern.push_back(1'($urandom));

    // Bit i enters at edge i + 1 and leaves after edge i + length, once
    // inverted by each flop. Every flop starts unknown, so no known bit may
    // leave before the first.
    misses = 0;
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      scan_in = pattern[edge_count - 1];
      @(posedge clk);
      @(negedge clk);
      if (edge_count < length) begin
        if (!$isunknown(scan_out)) begin
          if (misses < 5) $display("scan_in: a known bit after %0d shifts, before the chain is full", edge_count);
          misses++;
        end
      end else if (scan_out !== (pattern[edge_count - length] ^ length[0])) begin
        if (misses < 5) $display("scan_in: shift %0d gives %b", edge_count, scan_out);
        misses++;
      end
    end

    if (misses) $error("scan_in to scan_out: %0d of %0d shifts wrong, %0d flops in the chain file", misses, shifts, length);
    else $display("scan_in to scan_out: %0d flops, the pattern leaves after exactly %0d shifts", length, length);
    if (misses) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
