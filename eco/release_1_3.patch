diff -ruN a/model/dfe_model.py b/model/dfe_model.py
--- a/model/dfe_model.py
+++ b/model/dfe_model.py
@@ -15,7 +15,7 @@
 HIST_WORDS = 256
 HIST_MAX = (1 << 32) - 1
 HIST_INTERVAL_MAX = 10
-REVISION = 0x02
+REVISION = 0x03
 ADAPT_TAIL_WORDS = 128
 
 # Register map
@@ -462,7 +462,7 @@
         error = word.e[symbol]
         address = word.d[symbol] * 64 + saturate(error, -32, 31) + 32
         self.hist[address] = min(self.hist[address] + 1, HIST_MAX)
-        self.hist_samples = (self.hist_samples + 1) & 0xFFFF_FFFF
+        self.hist_samples = min(self.hist_samples + 1, 0xFFFF_FFFF)
         return address
 
     # register ring
diff -ruN a/model/test_dfe_model.py b/model/test_dfe_model.py
--- a/model/test_dfe_model.py
+++ b/model/test_dfe_model.py
@@ -740,6 +740,49 @@
         self.assertEqual(model.read(dm.HIST + 128), ("ok", 0xFFFF_FFFF))
         self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 2))
 
+    def test_sample_count_saturates(self):
+        # HIST_SAMPLES is read-only, so the count is set in the model directly
+        model = LaneModel()
+        run(model, 300, word=[0] * 48)
+        counts = []
+        model.hist_samples = 0xFFFF_FFFD
+        for _ in range(4):
+            results = run(model, 4, word=[0] * 48)
+            self.assertEqual(sum(r.sample is not None for r in results), 1)
+            counts.append(model.read(dm.HIST_SAMPLES)[1])
+        self.assertEqual(counts, [0xFFFF_FFFE, 0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF_FFFF])
+
+        # the bins go on counting while the sample count holds
+        self.assertEqual(model.read(dm.HIST + 128), ("ok", 15))
+
+        # a sweep returns it to 0 at its first edge, and counting starts again after it
+        clear_at = model.edges + 4
+        arm(model, dm.CMD_HIST_CLEAR, clear_at)
+        run(model, 4, word=[0] * 48)
+        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 0xFFFF_FFFF))
+        model.edge([0] * 48)
+        self.assertEqual(model.edges, clear_at + 1)
+        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 0))
+        run(model, 255, word=[0] * 48)
+        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 0))
+        counts = []
+        for _ in range(3):
+            while not model.edge([0] * 48).sample:
+                pass
+            counts.append(model.read(dm.HIST_SAMPLES)[1])
+        self.assertEqual(counts, [1, 2, 3])
+
+    def test_sample_count_reset_from_saturation(self):
+        model = LaneModel()
+        run(model, 300, word=[0] * 48)
+        model.hist_samples = 0xFFFF_FFFF
+        run(model, 8, word=[0] * 48)
+        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 0xFFFF_FFFF))
+        model.reset()
+        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 0))
+        run(model, 300, word=[0] * 48)
+        self.assertEqual(model.read(dm.HIST_SAMPLES), ("ok", 11))
+
 
 def sampled_words(results):
     return [r.out_word for r in results if r.sample is not None]
@@ -831,9 +874,17 @@
 class RegisterTest(unittest.TestCase):
 
     def test_id(self):
-        for n_tail, value in [(11, 0x4446_0B02), (15, 0x4446_0F02), (19, 0x4446_1302)]:
+        for n_tail, value in [(11, 0x4446_0B03), (15, 0x4446_0F03), (19, 0x4446_1303)]:
             self.assertEqual(LaneModel(n_tail).read(dm.ID), ("ok", value))
 
+    def test_revision(self):
+        self.assertEqual(dm.REVISION, 0x03)
+        model = LaneModel()
+        run(model, 300, word=[0] * 48)
+        self.assertEqual(model.read(dm.ID)[1] & 0xFF, 0x03)
+        model.reset()
+        self.assertEqual(model.read(dm.ID)[1] & 0xFF, 0x03)
+
     def test_reset_values(self):
         model = LaneModel()
         expected = {
diff -ruN a/rtl/dfe_histogram.sv b/rtl/dfe_histogram.sv
--- a/rtl/dfe_histogram.sv
+++ b/rtl/dfe_histogram.sv
@@ -148,15 +148,35 @@
     end
   end
 
-  // sample count, wrapping
+  // sample count, saturating like the bins
+  // The count changes only in a write slot, during a sweep or at reset,
+  // and write slots are four edges apart, so the all-ones term is taken
+  // from a register. This keeps the term off the counter's carry path.
+  logic samples_full;
+
+  always_ff @(posedge clk) begin
+    samples_full <= &hist_samples;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n || sweep_now) begin
       hist_samples <= '0;
-    end else if (write_now) begin
+    end else if (write_now && !samples_full) begin
       hist_samples <= hist_samples + 32'd1;
     end
   end
 
+  // The registered term is that of the count the write slot sees
+  count_settled: assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+    write_now |-> $stable(hist_samples)
+  );
+
+  full_term_current: assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+    write_now |-> samples_full == &hist_samples
+  );
+
   // Ring access, answered one edge after its slot. The control unit drops
   // hist_req at the edge after the answer, well before the next ring slot.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/dfe_registers.sv b/rtl/dfe_registers.sv
--- a/rtl/dfe_registers.sv
+++ b/rtl/dfe_registers.sv
@@ -59,7 +59,7 @@
 
   localparam logic [31:0] REFUSED_BUSY = 32'd1;
   localparam logic [31:0] REFUSED_ERROR = 32'd2;
-  localparam logic [31:0] ID_VALUE = 32'h4446_0002 | (32'(N_TAIL) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h4446_0003 | (32'(N_TAIL) << 8);
   localparam logic [3:0] DRAIN_WORDS = 4'd10;
   localparam logic [4:0] COEF_COUNT = 5'(N_COEF);
 
diff -ruN a/tb/saturate/dfe_lane_saturate_tb.sv b/tb/saturate/dfe_lane_saturate_tb.sv
--- a/tb/saturate/dfe_lane_saturate_tb.sv
+++ b/tb/saturate/dfe_lane_saturate_tb.sv
@@ -0,0 +1,393 @@
+`timescale 1ns/1ps
+
+// HIST_SAMPLES at and across 2^32 - 1, on the RTL or (with NETLIST defined) a netlist of the lane
+module dfe_lane_saturate_tb;
+
+  localparam realtime CLK_PERIOD = 0.9033ns;
+  localparam realtime RING_PERIOD = 4ns;
+  localparam int SYMBOLS = 48;
+  localparam int FIRST_WORD_EDGE = 40;
+
+  // At k = 10 every 4,096th word is sampled. Word n enters at E_(n+9) and
+  // is counted within six edges after that, so reads at n + 1024 see a
+  // count that stands still for thousands of cycles.
+  localparam int INTERVAL_K = 10;
+  localparam int SAMPLE_SPACING = 4096;
+  localparam int READ_AFTER = 1024;
+
+  // Ring flits
+  localparam logic [1:0] READ = 2'b00;
+  localparam logic [1:0] WRITE = 2'b01;
+  localparam logic [1:0] OK = 2'b10;
+  localparam logic [1:0] REFUSED = 2'b11;
+  localparam logic [31:0] BUSY = 32'd1;
+  localparam logic [31:0] ERROR = 32'd2;
+
+  // Registers
+  localparam logic [9:0] ID = 10'h000;
+  localparam logic [9:0] STATUS = 10'h001;
+  localparam logic [9:0] CYCLE = 10'h002;
+  localparam logic [9:0] CMD_TIME = 10'h004;
+  localparam logic [9:0] CMD = 10'h005;
+  localparam logic [9:0] HIST_SAMPLES = 10'h00B;
+  localparam logic [9:0] HIST_INTERVAL = 10'h00C;
+  localparam logic [31:0] ID_VALUE = 32'h4446_1303;
+  localparam logic [31:0] CMD_HIST_CLEAR = 32'h2;
+  localparam int STATUS_SWEEPING = 5;
+  localparam int SWEEP_EDGES = 256;
+
+  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
+
+  logic                   clk = 1'b0;
+  logic                   rst_n = 1'b0;
+  logic [8*SYMBOLS-1:0]   eq_i = '0;
+  logic [2*SYMBOLS-1:0]   dec_o;
+  logic [SYMBOLS-1:0]     err_o;
+  logic [7*SYMBOLS-1:0]   raw_i = '0;
+  logic [7*SYMBOLS-1:0]   raw_o;
+  logic                   ring_clk = 1'b0;
+  logic                   ring_rst_n = 1'b0;
+  logic [47:0]            ring_i = '0;
+  logic [47:0]            ring_o;
+  logic                   scan_en = 1'b0;
+  logic [15:0]            scan_out;
+
+  dfe_lane dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .eq_i       (eq_i),
+    .dec_o      (dec_o),
+    .err_o      (err_o),
+    .raw_i      (raw_i),
+    .raw_o      (raw_o),
+    .ring_clk   (ring_clk),
+    .ring_rst_n (ring_rst_n),
+    .ring_i     (ring_i),
+    .ring_o     (ring_o),
+    .scan_en    (scan_en),
+    .scan_in    ('0),
+    .scan_out   (scan_out)
+  );
+
+  always #(CLK_PERIOD / 2) clk = ~clk;
+
+  initial begin
+    #1.3ns;
+    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
+  end
+
+  // Cycle c of the lane: E_0 is the 40th rising edge with rst_n high
+  int rises = 0;
+  int cycle = -FIRST_WORD_EDGE;
+
+  always @(posedge clk) begin
+    if (!rst_n) rises = 0;
+    else rises++;
+    cycle = rises - FIRST_WORD_EDGE;
+  end
+
+  task automatic wait_cycle(int target);
+    while (cycle < target) @(posedge clk);
+    @(negedge clk);
+  endtask
+
+  // Results
+  int failures = 0;
+  int checks = 0;
+
+  function automatic void fail(string reason);
+    failures++;
+    $display("SATURATE FAIL: %s", reason);
+    $error("%s", reason);
+  endfunction
+
+  // Ring host
+  // The host is the only other node, so the next valid flit on ring_o
+  // answers the request. Busy is retried; error is retried only where the
+  // clk domain may still be in reset.
+  logic [1:0] answer_kind;
+  logic [31:0] answer_data;
+  int issued_at;
+  int answered_at;
+
+  task automatic access(bit write, logic [9:0] address, logic [31:0] data, bit retry_error = 1'b0);
+    logic [47:0] flit;
+    bit done;
+    done = 1'b0;
+    for (int attempt = 0; attempt < 400 && !done; attempt++) begin
+      @(negedge ring_clk);
+      issued_at = cycle;
+      ring_i = {1'b1, write ? WRITE : READ, 3'd0, address, data};
+      @(negedge ring_clk);
+      ring_i = '0;
+      flit = ring_o;
+      for (int waited = 0; waited < 64 && flit[47] !== 1'b1; waited++) begin
+        @(negedge ring_clk);
+        flit = ring_o;
+      end
+      answered_at = cycle;
+      if (flit[47] !== 1'b1 || $isunknown(flit)) begin
+        fail($sformatf("access to 0x%03h: no clean answer (%h)", address, flit));
+        answer_kind = REFUSED;
+        answer_data = 'x;
+        return;
+      end
+      if (flit[46] !== 1'b1 || flit[44:42] !== 3'd0 || flit[41:32] !== address)
+        fail($sformatf("access to 0x%03h: answer with kind %b hop %0d address 0x%03h",
+                       address, flit[46:45], flit[44:42], flit[41:32]));
+      answer_kind = flit[46:45];
+      answer_data = flit[31:0];
+      if (answer_kind == REFUSED && answer_data == BUSY) continue;
+      if (answer_kind == REFUSED && answer_data == ERROR && retry_error) begin
+        repeat (4) @(negedge ring_clk);
+        continue;
+      end
+      done = 1'b1;
+    end
+    if (!done) fail($sformatf("access to 0x%03h never answered ok", address));
+  endtask
+
+  task automatic read(logic [9:0] address, bit retry_error = 1'b0);
+    access(1'b0, address, '0, retry_error);
+    if (answer_kind != OK)
+      fail($sformatf("read of 0x%03h refused with data %0d", address, answer_data));
+  endtask
+
+  task automatic write(logic [9:0] address, logic [31:0] data);
+    access(1'b1, address, data);
+    if (answer_kind != OK)
+      fail($sformatf("write of 0x%08h to 0x%03h refused with data %0d", data, address, answer_data));
+  endtask
+
+  task automatic expect_samples(string when, logic [31:0] expected, bit retry_error = 1'b0);
+    read(HIST_SAMPLES, retry_error);
+    checks++;
+    $display("HIST_SAMPLES 0x%08h %s (cycles %0d to %0d)", answer_data, when, issued_at, answered_at);
+    if (answer_data !== expected)
+      fail($sformatf("HIST_SAMPLES 0x%08h %s, expected 0x%08h", answer_data, when, expected));
+  endtask
+
+  task automatic expect_id(string when);
+    read(ID);
+    checks++;
+    $display("ID 0x%08h %s, revision 0x%02h", answer_data, when, answer_data[7:0]);
+    if (answer_data !== ID_VALUE)
+      fail($sformatf("ID 0x%08h %s (revision 0x%02h), expected 0x%08h", answer_data, when, answer_data[7:0],
+                     ID_VALUE));
+  endtask
+
+  task automatic expect_sweeping(string when, bit expected);
+    read(STATUS);
+    checks++;
+    if (answer_data[STATUS_SWEEPING] !== expected)
+      fail($sformatf("STATUS 0x%08h %s, sweeping expected %0d", answer_data, when, expected));
+  endtask
+
+  // Count loading
+  // The value is loaded at a clk edge with no write slot, so no sample is
+  // lost or counted twice.
+  logic [31:0] load_value;
+
+`ifdef NETLIST
+  // Each counter flop stores D at the rising edge and drives its inverse
+  // on QN. D is forced over one rising edge with scan_en low.
+  task automatic load_samples(logic [31:0] value);
+    load_value = value;
+    @(negedge clk);
+    force dut.\u_histogram.hist_samples[0]$_DFFE_PP_ .D = load_value[0];
+    force dut.\u_histogram.hist_samples[1]$_DFFE_PP_ .D = load_value[1];
+    force dut.\u_histogram.hist_samples[2]$_DFFE_PP_ .D = load_value[2];
+    force dut.\u_histogram.hist_samples[3]$_DFFE_PP_ .D = load_value[3];
+    force dut.\u_histogram.hist_samples[4]$_DFFE_PP_ .D = load_value[4];
+    force dut.\u_histogram.hist_samples[5]$_DFFE_PP_ .D = load_value[5];
+    force dut.\u_histogram.hist_samples[6]$_DFFE_PP_ .D = load_value[6];
+    force dut.\u_histogram.hist_samples[7]$_DFFE_PP_ .D = load_value[7];
+    force dut.\u_histogram.hist_samples[8]$_DFFE_PP_ .D = load_value[8];
+    force dut.\u_histogram.hist_samples[9]$_DFFE_PP_ .D = load_value[9];
+    force dut.\u_histogram.hist_samples[10]$_DFFE_PP_ .D = load_value[10];
+    force dut.\u_histogram.hist_samples[11]$_DFFE_PP_ .D = load_value[11];
+    force dut.\u_histogram.hist_samples[12]$_DFFE_PP_ .D = load_value[12];
+    force dut.\u_histogram.hist_samples[13]$_DFFE_PP_ .D = load_value[13];
+    force dut.\u_histogram.hist_samples[14]$_DFFE_PP_ .D = load_value[14];
+    force dut.\u_histogram.hist_samples[15]$_DFFE_PP_ .D = load_value[15];
+    force dut.\u_histogram.hist_samples[16]$_DFFE_PP_ .D = load_value[16];
+    force dut.\u_histogram.hist_samples[17]$_DFFE_PP_ .D = load_value[17];
+    force dut.\u_histogram.hist_samples[18]$_DFFE_PP_ .D = load_value[18];
+    force dut.\u_histogram.hist_samples[19]$_DFFE_PP_ .D = load_value[19];
+    force dut.\u_histogram.hist_samples[20]$_DFFE_PP_ .D = load_value[20];
+    force dut.\u_histogram.hist_samples[21]$_DFFE_PP_ .D = load_value[21];
+    force dut.\u_histogram.hist_samples[22]$_DFFE_PP_ .D = load_value[22];
+    force dut.\u_histogram.hist_samples[23]$_DFFE_PP_ .D = load_value[23];
+    force dut.\u_histogram.hist_samples[24]$_DFFE_PP_ .D = load_value[24];
+    force dut.\u_histogram.hist_samples[25]$_DFFE_PP_ .D = load_value[25];
+    force dut.\u_histogram.hist_samples[26]$_DFFE_PP_ .D = load_value[26];
+    force dut.\u_histogram.hist_samples[27]$_DFFE_PP_ .D = load_value[27];
+    force dut.\u_histogram.hist_samples[28]$_DFFE_PP_ .D = load_value[28];
+    force dut.\u_histogram.hist_samples[29]$_DFFE_PP_ .D = load_value[29];
+    force dut.\u_histogram.hist_samples[30]$_DFFE_PP_ .D = load_value[30];
+    force dut.\u_histogram.hist_samples[31]$_DFFE_PP_ .D = load_value[31];
+    @(negedge clk);
+    release dut.\u_histogram.hist_samples[0]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[1]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[2]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[3]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[4]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[5]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[6]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[7]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[8]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[9]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[10]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[11]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[12]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[13]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[14]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[15]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[16]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[17]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[18]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[19]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[20]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[21]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[22]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[23]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[24]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[25]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[26]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[27]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[28]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[29]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[30]$_DFFE_PP_ .D;
+    release dut.\u_histogram.hist_samples[31]$_DFFE_PP_ .D;
+    $display("HIST_SAMPLES loaded with 0x%08h at cycle %0d", value, cycle);
+  endtask
+`else
+  // The force starts and ends within one low phase of clk. A released
+  // variable keeps its value until the next procedural assignment, and the
+  // counter is assigned only at a write slot, a sweep or reset.
+  task automatic load_samples(logic [31:0] value);
+    load_value = value;
+    @(negedge clk);
+    force dut.u_histogram.hist_samples = load_value;
+    #(CLK_PERIOD / 4);
+    release dut.u_histogram.hist_samples;
+    $display("HIST_SAMPLES loaded with 0x%08h at cycle %0d", value, cycle);
+  endtask
+`endif
+
+  function automatic int samples_by(int last_edge);
+    int count = 0;
+    for (int word = 248; word + 9 <= last_edge; word += 4) count++;
+    return count;
+  endfunction
+
+  initial begin
+    int clear_at;
+    int low;
+    int high;
+
+    // Both resets, then the sweep after reset
+    repeat (40) @(negedge clk);
+    ring_rst_n = 1'b1;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(negedge ring_clk);
+    access(1'b0, ID, '0, 1'b1);
+    wait_cycle(SWEEP_EDGES + 10);
+    expect_id("after reset");
+
+    // Interval and cycle count
+    write(HIST_INTERVAL, INTERVAL_K);
+    read(HIST_INTERVAL);
+    if (answer_data !== INTERVAL_K) fail($sformatf("HIST_INTERVAL reads %0d", answer_data));
+    read(CYCLE);
+    checks++;
+    if (int'(answer_data) < issued_at || int'(answer_data) > answered_at)
+      fail($sformatf("CYCLE %0d read between cycles %0d and %0d: the bench counts edges wrongly",
+                     answer_data, issued_at, answered_at));
+
+    // Up to the end
+    wait_cycle(SAMPLE_SPACING / 2);
+    read(HIST_SAMPLES);
+    $display("HIST_SAMPLES 0x%08h before the load", answer_data);
+    load_samples(ALL_ONES - 2);
+    expect_samples("after the load", ALL_ONES - 2);
+    wait_cycle(SAMPLE_SPACING + READ_AFTER);
+    expect_samples("after word 4096", ALL_ONES - 1);
+    wait_cycle(2 * SAMPLE_SPACING + READ_AFTER);
+    expect_samples("after word 8192", ALL_ONES);
+
+    // Ring reset alone
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (3) @(negedge ring_clk);
+    expect_samples("after a ring reset", ALL_ONES);
+    wait_cycle(3 * SAMPLE_SPACING + READ_AFTER);
+    expect_samples("after word 12288", ALL_ONES);
+    expect_id("at saturation");
+
+    // hist_clear from saturation, dropping word 16384
+    clear_at = 4 * SAMPLE_SPACING - 100;
+    write(CMD_TIME, clear_at);
+    write(CMD, CMD_HIST_CLEAR);
+    wait_cycle(clear_at - 200);
+    expect_samples("before the sweep", ALL_ONES);
+    wait_cycle(clear_at + 10);
+    expect_samples("during the sweep", 0);
+    expect_sweeping("just after the read in the sweep", 1'b1);
+    wait_cycle(4 * SAMPLE_SPACING + READ_AFTER);
+    expect_sweeping("after the sweep", 1'b0);
+    expect_samples("after the sweep", 0);
+    wait_cycle(5 * SAMPLE_SPACING + READ_AFTER);
+    expect_samples("after word 20480", 1);
+    wait_cycle(6 * SAMPLE_SPACING + READ_AFTER);
+    expect_samples("after word 24576", 2);
+
+    // Across bit 31, where an all-ones term short of a high bit would hold
+    load_samples(32'h7FFF_FFFE);
+    expect_samples("after the load", 32'h7FFF_FFFE);
+    wait_cycle(7 * SAMPLE_SPACING + READ_AFTER);
+    expect_samples("after word 28672", 32'h7FFF_FFFF);
+    wait_cycle(8 * SAMPLE_SPACING + READ_AFTER);
+    expect_samples("after word 32768", 32'h8000_0000);
+
+    // clk reset from saturation
+    load_samples(ALL_ONES);
+    expect_samples("after the load", ALL_ONES);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (10) @(negedge clk);
+    rst_n = 1'b1;
+    expect_samples("first access after rst_n", 0, 1'b1);
+    if (answered_at >= SWEEP_EDGES) fail($sformatf("first access after rst_n answered at cycle %0d", answered_at));
+    read(HIST_INTERVAL);
+    if (answer_data !== 0) fail($sformatf("HIST_INTERVAL reads %0d after rst_n", answer_data));
+
+    // k = 0 again: words 248, 252 and on, each counted 10 to 15 edges after it is taken
+    wait_cycle(SWEEP_EDGES + 200);
+    read(HIST_SAMPLES);
+    checks++;
+    low = samples_by(issued_at - 6);
+    high = samples_by(answered_at);
+    $display("HIST_SAMPLES 0x%08h with k = 0 (cycles %0d to %0d), %0d to %0d expected",
+             answer_data, issued_at, answered_at, low, high);
+    if (int'(answer_data) < low || int'(answer_data) > high)
+      fail($sformatf("HIST_SAMPLES %0d after rst_n, expected %0d to %0d", answer_data, low, high));
+
+    repeat (20) @(negedge ring_clk);
+    $display("%0d checks, %0d failed", checks, failures);
+    if (failures == 0) $display("SATURATE PASS");
+    else $display("SATURATE FAIL: %0d of the checks above", failures);
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #(40us);
+    fail("watchdog: the run did not finish");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/README.rst b/tests/README.rst
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -172,6 +172,65 @@
 workload's measured latency of 10 cycles is within the bound of 11. DR-12
 concerns cell counts.
 
+Saturation test
+---------------
+
+``tb/saturate/dfe_lane_saturate_tb.sv`` checks ``HIST_SAMPLES`` at the end
+of its range. It is not part of the sign-off bench, because it loads the
+count inside the lane, which the bench must not do. It runs in the
+simulator of the project's own checks, on the RTL and on gate-level
+netlists::
+
+   tests/run_saturate.sh rtl [RTL_DIR]
+   tests/run_saturate.sh netlist LANE_NETLIST TILE_NETLIST CELL_MODELS
+
+``SIMULATE`` holds the simulator's command and ``NETLIST_SIMULATION`` its
+options for netlists, as ``tools/tools.mk`` defines them. The run passes
+when the log ends in ``SATURATE PASS``. Every failed check prints a line
+``SATURATE FAIL:`` with its reason.
+
+The bench sets ``HIST_INTERVAL`` to 10, so only every 4,096th word is
+sampled and each count stands still for about 4,000 cycles, which is long
+enough to read it over the ring. Every read is placed 1,024 cycles after a
+sample. The count is loaded at an edge that has no write slot. On the RTL
+the counter variable is forced and released within one low phase of
+``clk``, and it keeps the value until the next write slot. In a netlist the
+counter is 32 flops (``\u_histogram.hist_samples[i]$_DFFE_PP_``) that store
+D and drive its inverse on QN. With ``NETLIST`` defined the bench forces
+their D pins over one rising edge with ``scan_en`` low.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 60 40
+
+   * - Step (cycle)
+     - ``HIST_SAMPLES`` read
+   * - Load 2^32 - 3 (2,048)
+     - 0xFFFFFFFD
+   * - Words 4096 and 8192 counted
+     - 0xFFFFFFFE, then 0xFFFFFFFF
+   * - Ring reset alone, then word 12288 counted
+     - 0xFFFFFFFF, twice
+   * - ``hist_clear`` at 16,284, read in its sweep (``STATUS`` shows
+       ``sweeping`` right after)
+     - 0
+   * - After the sweep, which drops word 16384
+     - 0
+   * - Words 20480 and 24576 counted
+     - 1, then 2
+   * - Load 0x7FFFFFFE, then words 28672 and 32768 counted
+     - 0x7FFFFFFF, then 0x80000000
+   * - Load 2^32 - 1, then a ``rst_n`` reset, first access after it
+     - 0, and ``HIST_INTERVAL`` reads 0
+   * - k = 0 after the reset (about 460)
+     - words 248, 252 and on that were counted within the read's landing
+       window
+
+``ID`` is read after reset and at saturation and must be 0x4446_1303.
+The clear and the reset come while every bit of the count is 1, so a bit
+that either of them fails to reset shows in the read after it. The step
+across bit 31 shows an all-ones term that leaves out the top bit.
+
 Not covered
 -----------
 
@@ -181,6 +240,9 @@
   sampled its request. Whether that write is applied is not defined, so the
   result cannot be checked.
 - Scan shift. Only ``scan_en`` = 0 is driven.
+- ``HIST_SAMPLES`` near 2^32 - 1. The bench cannot reach it in a run of
+  its length without loading the count inside the lane, so only the
+  saturation test checks it.
 - A ``HIST_INTERVAL`` write with the lane on whose landing edge decides
   which words are sampled. The generator refuses such a scenario, so the
   words in flight are checked with the lane off, and the change in
diff -ruN a/tests/cases/ntail19/interval/ops.hex b/tests/cases/ntail19/interval/ops.hex
--- a/tests/cases/ntail19/interval/ops.hex
+++ b/tests/cases/ntail19/interval/ops.hex
@@ -1,7 +1,7 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
 44464543040000000000000000000000000000000000000000000000000001d3
 01010000000002000000003d0000800c00000000c00c00000000ffffffff0000
-0101000000004200000001270000800000000000c00044461302ffffffff0001
+0101000000004200000001270000800000000000c00044461303ffffffff0001
 0101000000012c00000001670000a06000000018c06000000000000000000002
 0101000000016c00000001a70000a0610000000ac06100000000000000000003
 010100000001ac00000001e70000a06200000003c06200000000000000000004
diff -ruN a/tests/cases/ntail19/ring/ops.hex b/tests/cases/ntail19/ring/ops.hex
--- a/tests/cases/ntail19/ring/ops.hex
+++ b/tests/cases/ntail19/ring/ops.hex
@@ -3,7 +3,7 @@
 01010000000002000000003d0000800100000000c00100000060ffffffff0000
 01010000000042000000007d0000800b00000000c00b00000000ffffffff0001
 0120000000008200000000fa0000820500000000e20500000001ffffffff0002
-0101000000019000000001cb0000800000000000c00044461302ffffffff0003
+0101000000019000000001cb0000800000000000c00044461303ffffffff0003
 011100000001d00000000f2b0000800400000000c00400000000ffffffff0004
 011100000001d00000000f2b0000800500000000c00500000000ffffffff0005
 011100000001d00000000f2b0000800600000000c00600000000ffffffff0006
@@ -131,7 +131,7 @@
 02010000001cb00000001cf00000806100000000c061ffffff85ffffffff0080
 04000000001cb00000001d780000800000000000e00000000001ffffffff0081
 03000000001cb50000001cf00000000000000000e00000000002ffffffff0082
-01010000001cf50000001d300000800000000000c00044461302ffffffff0083
+01010000001cf50000001d300000800000000000c00044461303ffffffff0083
 02010000001d350000001d750000a06300000011c06300000000000000000084
 04000000001d350000001dfd0000a06400000022e06400000001ffffffff0085
 03000000001d3a0000001d750000000000000000e00000000002ffffffff0086
diff -ruN a/tests/run_saturate.sh b/tests/run_saturate.sh
--- a/tests/run_saturate.sh
+++ b/tests/run_saturate.sh
@@ -0,0 +1,78 @@
+#!/bin/bash
+# Builds and runs the HIST_SAMPLES saturation test on the RTL or on a netlist.
+#   tests/run_saturate.sh [--build DIR] rtl [RTL_DIR]
+#   tests/run_saturate.sh [--build DIR] netlist LANE_NETLIST TILE_NETLIST CELL_MODELS
+# SIMULATE is the simulator's command up to its sources, and NETLIST_SIMULATION
+# its options for a netlist with the kit's cell models (both from tools/tools.mk).
+set -euo pipefail
+cd "$(dirname "$0")/.."
+project=$(pwd)
+
+build=build/saturate
+if [ "${1:-}" = "--build" ]; then
+  build=$2
+  shift 2
+fi
+mode=${1:-}
+[ $# -gt 0 ] && shift
+
+if [ -z "${SIMULATE:-}" ]; then
+  echo "SIMULATE is not set; it names the simulator's command (see tools/tools.mk)" >&2
+  exit 2
+fi
+
+absolute() {
+  [ -f "$1" ] || [ -d "$1" ] || { echo "missing: $1" >&2; exit 2; }
+  realpath "$1"
+}
+
+mkdir -p "$build"
+list=$build/$mode.f
+log=$build/$mode.log
+models=("$project/tb/cells/ICGx2_ASAP7_75t_R.sv" "$project/tb/models/fakeram7_256x32.sv")
+
+case "$mode" in
+  rtl)
+    rtl=$(absolute "${1:-rtl}")
+    {
+      echo "$rtl/dfe_pkg.sv"
+      for file in "$rtl"/*.sv; do
+        [ "$file" = "$rtl/dfe_pkg.sv" ] || echo "$file"
+      done
+      printf '%s\n' "${models[@]}" "$project/tb/saturate/dfe_lane_saturate_tb.sv"
+    } > "$list"
+    options=()
+    ;;
+  netlist)
+    if [ $# -ne 3 ]; then
+      echo "netlist needs LANE_NETLIST TILE_NETLIST CELL_MODELS" >&2
+      exit 2
+    fi
+    lane=$(absolute "$1")
+    tile=$(absolute "$2")
+    cells=$(absolute "$3")
+    {
+      echo "+define+NETLIST"
+      printf '%s\n' "$cells" "${models[@]}" "$tile" "$lane" "$project/tb/saturate/dfe_lane_saturate_tb.sv"
+    } > "$list"
+    read -r -a options <<< "${NETLIST_SIMULATION:-}"
+    ;;
+  *)
+    echo "mode must be rtl or netlist" >&2
+    exit 2
+    ;;
+esac
+
+# The verdict is the bench's last line; an error report or a failed run fails it.
+status=0
+timeout "${SIMULATION_SECONDS:-1800}" $SIMULATE -f "$list" --top dfe_lane_saturate_tb "${options[@]}" \
+  > "$log" 2>&1 || status=$?
+grep -E '^(HIST_SAMPLES|ID) ' "$log" || true
+if [ $status -eq 0 ] && grep -q '^SATURATE PASS' "$log" && ! grep -qE 'SATURATE FAIL|Error' "$log"; then
+  echo "saturate $mode: PASS"
+else
+  grep -E 'SATURATE FAIL' "$log" | head -n 10 || true
+  [ $status -eq 0 ] || tail -n 5 "$log"
+  echo "saturate $mode: FAIL (exit status $status)"
+  exit 1
+fi
