// Four-state check: no output of the lane is unknown once reset has reached it
module dfe_lane_xcheck_tb;

  localparam realtime CLK_PERIOD = 0.9033ns;
  localparam realtime RING_PERIOD = 4ns;
  localparam int SYMBOLS = 48;

  // Reset reaches dec_o, err_o and raw_o at the fifth clk edge after rst_n
  // falls, and ring_o at the first ring_clk edge after ring_rst_n falls.
  localparam int CLK_EDGES_TO_RESET = 5;
  localparam int RING_EDGES_TO_RESET = 1;

  // Ring flits
  localparam logic [1:0] READ = 2'b00;
  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] OK = 2'b10;
  localparam logic [1:0] REFUSED = 2'b11;
  localparam logic [31:0] BUSY = 32'd1;

  // Registers
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SET_B = 10'h060;
  localparam logic [9:0] INTEG = 10'h080;
  localparam logic [9:0] HIST = 10'h200;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic [8*SYMBOLS-1:0]   eq_i = '0;
  logic [2*SYMBOLS-1:0]   dec_o;
  logic [SYMBOLS-1:0]     err_o;
  logic [7*SYMBOLS-1:0]   raw_i = '0;
  logic [7*SYMBOLS-1:0]   raw_o;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n;
  logic [47:0]            ring_i = '0;
  logic [47:0]            ring_o;
  logic [15:0]            scan_out;

  dfe_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .eq_i       (eq_i),
    .dec_o      (dec_o),
    .err_o      (err_o),
    .raw_i      (raw_i),
    .raw_o      (raw_o),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_i     (ring_i),
    .ring_o     (ring_o),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Equalizer and raw words change every cycle, from known random values
  always @(negedge clk) begin
    for (int word = 0; word < SYMBOLS / 4; word++) begin
      eq_i[32*word +: 32] <= $urandom;
    end
    for (int word = 0; word < 7 * SYMBOLS / 32; word++) begin
      raw_i[32*word +: 32] <= $urandom;
    end
  end

  // Checks
  // Each domain's outputs are checked from the edge at which its reset has
  // reached them, and from then on in every cycle, through later resets too.
  int clk_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  bit clk_checked = 1'b0;
  bit ring_checked = 1'b0;
  int clk_cycles = 0;
  int ring_cycles = 0;
  int unknown_samples = 0;

  always @(posedge clk) begin
    if (!rst_n && clk_edges_in_reset < CLK_EDGES_TO_RESET) clk_edges_in_reset++;
    if (clk_edges_in_reset == CLK_EDGES_TO_RESET) clk_checked = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_edges_in_reset < RING_EDGES_TO_RESET) ring_edges_in_reset++;
    if (ring_edges_in_reset == RING_EDGES_TO_RESET) ring_checked = 1'b1;
  end

  always @(negedge clk) begin
    if (clk_checked) begin
      clk_cycles++;
      report_unknown("dec_o", $isunknown(dec_o));
      report_unknown("err_o", $isunknown(err_o));
      report_unknown("raw_o", $isunknown(raw_o));
      report_unknown("scan_out", $isunknown(scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_cycles++;
      report_unknown("ring_o valid, kind and hop", $isunknown(ring_o[47:42]));
      report_unknown("ring_o address", $isunknown(ring_o[41:32]));
      report_unknown("ring_o data", $isunknown(ring_o[31:0]));
    end
  end

  function automatic void report_unknown(string port, bit unknown);
    if (unknown) begin
      if (unknown_samples < 10) $display("%t: %s is unknown", $realtime, port);
      unknown_samples++;
    end
  endfunction

  // Ring host
  // A request goes out for one ring cycle; the response is the next valid
  // flit on ring_o, since no other node stands between. Busy answers are
  // retried.
  int requests = 0;
  int answers = 0;
  int refusals = 0;

  task automatic access(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data);
    logic [47:0] flit;
    bit done;

    done = 1'b0;
    requests++;
    for (int attempt = 0; attempt < 200 && !done; attempt++) begin
      @(negedge ring_clk);
      ring_i <= {1'b1, kind, 3'd0, address, data};
      @(negedge ring_clk);
      ring_i <= '0;
      flit = ring_o;
      for (int wait_cycles = 0; wait_cycles < 64 && flit[47] !== 1'b1; wait_cycles++) begin
        @(negedge ring_clk);
        flit = ring_o;
      end
      if (flit[47] !== 1'b1) begin
        $error("no answer to the request for 0x%03h", address);
        return;
      end
      if ($isunknown(flit)) return;
      done = !(flit[46:45] == REFUSED && flit[31:0] == BUSY);
    end
    if (!done) begin
      $error("the request for 0x%03h stayed busy", address);
      return;
    end
    answers++;
    if (flit[46:45] == REFUSED) refusals++;
    $display("%t: %s 0x%03h answered %s, data 0x%08h", $realtime, kind == WRITE ? "write" : "read ", address,
             flit[46:45] == OK ? "ok" : "refused", flit[31:0]);
  endtask

  initial begin
    // Both resets from the start, the clocks running
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    ring_rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    // The ring side ignores ring_i until its synchronizer has released.
    repeat (3) @(negedge ring_clk);

    // An access while the clk domain is still in reset, then accesses during
    // the histogram's sweep and after it
    access(READ, ID, '0);
    repeat (60) @(negedge clk);
    access(READ, HIST + 10'd7, '0);
    access(WRITE, SET_B + 10'd2, 32'd5);
    access(READ, SET_B + 10'd2, '0);
    access(READ, INTEG, '0);
    access(READ, STATUS, '0);

    // clk reset alone in mid-traffic, during an access
    fork
      access(READ, ID, '0);
      begin
        @(posedge ring_i[47]);
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (10) @(negedge clk);
        rst_n <= 1'b1;
      end
    join
    access(READ, STATUS, '0);
    repeat (60) @(negedge clk);
    access(READ, STATUS, '0);

    // Ring reset alone
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (3) @(negedge ring_clk);
    access(READ, HIST + 10'd7, '0);
    access(READ, STATUS, '0);

    repeat (20) @(negedge ring_clk);
    if (answers != requests) $error("%0d of %0d requests answered", answers, requests);
    if (unknown_samples) $error("%0d unknown output samples", unknown_samples);
    $display("%0d clk and %0d ring_clk cycles checked, %0d requests answered (%0d refused), %0d unknown samples",
             clk_cycles, ring_cycles, answers, refusals, unknown_samples);
    if (unknown_samples || answers != requests) $display("FOUR-STATE FAIL");
    else $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
