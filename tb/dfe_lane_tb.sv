`timescale 1ns/1ps

// Self-checking lane testbench; expected values come from the cases in tests/cases/
module dfe_lane_tb;
  import dfe_pkg::*;

  localparam logic [31:0] MAGIC = 32'h4446_4543;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_PHASES = 64;
  localparam int MAX_OPS = 4096;
  localparam int MAX_EDGES = 32768;
  localparam int MAX_WORDS = 16384;

  localparam int RESET_BASE = -1000000;
  localparam int FIRST_WORD_EDGE = 40;
  localparam int RESET_GRACE = 16;
  localparam int RAW_SETTLE = 6;
  localparam int MAX_ERRORS = 10;
  localparam int RING_TIMEOUT = 4000;
  localparam int LATE_ANSWER_WAIT = 16;
  localparam real RING_HALF_NS = 2.0;
  localparam real CANCEL_DELAY_NS = 0.05;
  localparam real CLK_MARGIN_NS = 0.05;

  // Ring flit kinds and host operations
  localparam logic [1:0] KIND_OK = 2'b10;
  localparam logic [1:0] KIND_REFUSED = 2'b11;
  localparam logic [31:0] DATA_BUSY = 32'd1;
  localparam logic [31:0] DATA_ERROR = 32'd2;

  localparam int OP_ACCESS = 1;
  localparam int OP_NOWAIT = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_FORWARD = 4;
  localparam int OP_RING_RESET = 5;
  localparam int OP_CANCEL = 6;
  localparam int OP_FLOOD = 7;

  localparam int F_RETRY_BUSY = 'h01;
  localparam int F_ERROR_RETRY = 'h02;
  localparam int F_OK_OR_ERROR = 'h04;
  localparam int F_CYCLE = 'h08;
  localparam int F_FULL_RATE = 'h10;
  localparam int F_IDLE_FIRST = 'h20;

  localparam int MODE_CHANNEL = 1;
  localparam int MODE_CONSTANT = 2;
  localparam int MODE_RANDOM = 3;
  localparam int MODE_BOUNDARY = 4;

  // Design under test
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [8*SYMBOLS-1:0] eq_i = '0;
  logic [7*SYMBOLS-1:0] raw_i = '0;
  logic [47:0] ring_i = '0;
  logic [2*SYMBOLS-1:0] dec_o;
  logic [SYMBOLS-1:0] err_o;
  logic [7*SYMBOLS-1:0] raw_o;
  logic [47:0] ring_o;
  logic [15:0] scan_out;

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
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Case files
  logic [255:0] info [0:2];
  logic [127:0] segments [0:MAX_SEGMENTS+1];
  logic [255:0] phases [0:MAX_PHASES+1];
  logic [255:0] ops [0:MAX_OPS+1];
  logic [207:0] stream [0:MAX_EDGES+1];

  string run_name = "";
  real period_ns = 0.0;
  int segment_count = 0;
  int phase_count = 0;
  int op_count = 0;
  int edge_count = 0;
  bit case_loaded = 1'b0;

  // Progress shared by both sides
  int seg = 0;
  int cyc = RESET_BASE;
  bit running = 1'b0;
  bit traffic_done = 1'b0;
  bit ring_done = 1'b0;
  int errors = 0;
  longint edges_total = 0;
  longint edges_checked = 0;

  // Results
  int ring_accesses = 0;
  int ring_busy_answers = 0;
  int ring_error_retries = 0;
  int forwards_checked = 0;
  int ring_slowest = 0;

  event never;

  // The caller waits here, so nothing is printed after the verdict.
  task automatic finish_run();
    if (errors == 0 && traffic_done && ring_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0.3f ns, segment %0d cycle %0d: %s", $realtime, seg, cyc, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  // Loading

  function automatic int header_count(logic [255:0] value, int width, int file_id);
    if (value[width-1 -: 32] !== MAGIC || value[width-33 -: 8] !== 8'(file_id))
      return -1;
    return int'(value[23:0]);
  endfunction

  task automatic load_file(string name, int file_id, int width, output int count);
    string path;
    logic [255:0] head;
    logic [255:0] tail;
    path = $sformatf("tests/cases/ntail%0d/%s/%s", N_TAIL, run_name, name);
    case (file_id)
      1: $readmemh(path, info);
      2: $readmemh(path, segments);
      3: $readmemh(path, phases);
      4: $readmemh(path, ops);
      default: $readmemh(path, stream);
    endcase
    case (file_id)
      1: head = info[0];
      2: head = 256'(segments[0]);
      3: head = phases[0];
      4: head = ops[0];
      default: head = 256'(stream[0]);
    endcase
    count = header_count(head, width, file_id);
    if (count < 0) begin
      fail($sformatf("%s is missing or not a case file", path));
      finish_run();
    end
    case (file_id)
      1: tail = info[count+1];
      2: tail = 256'(segments[count+1]);
      3: tail = phases[count+1];
      4: tail = ops[count+1];
      default: tail = 256'(stream[count+1]);
    endcase
    if (tail !== head) begin
      fail($sformatf("%s is truncated", path));
      finish_run();
    end
  endtask

  int info_count;
  logic [255:0] case_info;

  function automatic int total_edges();
    int total = 0;
    for (int s = 0; s < segment_count; s++)
      total += int'(segments[s+1][127:96]);
    return total;
  endfunction

  initial begin : load_case
    int total;
    if (!$value$plusargs("test=%s", run_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no +period_ns given");
      finish_run();
    end
    for (int i = 0; i <= MAX_EDGES + 1; i++)
      stream[i] = '0;
    for (int i = 0; i <= MAX_OPS + 1; i++)
      ops[i] = '0;
    load_file("info.hex", 1, 256, info_count);
    case_info = info[1];
    load_file("segments.hex", 2, 128, segment_count);
    load_file("traffic.hex", 3, 256, phase_count);
    load_file("ops.hex", 4, 256, op_count);
    load_file("stream.hex", 5, 208, edge_count);
    if (int'(case_info[143:128]) != N_TAIL) begin
      fail($sformatf("case written for N_TAIL = %0d", case_info[143:128]));
      finish_run();
    end
    total = 0;
    for (int s = 0; s < segment_count; s++)
      total += int'(segments[s+1][127:96]);
    for (int i = 1; i <= edge_count; i++)
      total -= 1 + int'(stream[i][207:192]);
    if (total != 0) begin
      fail("segment lengths do not add up to the stream");
      finish_run();
    end
    $display("Run %s: N_TAIL %0d, %0d segments, %0d edges, %0d ring operations, clk period %0.4f ns",
             run_name, N_TAIL, segment_count, total_edges(), op_count, period_ns);
    case_loaded = 1'b1;
  end

  initial begin : watchdog
    wait (case_loaded);
    #(real'(case_info[63:32]));
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // Clocks

  initial begin : compute_clock
    wait (case_loaded);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    #1.3;
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  realtime clk_rise = 0.0;
  realtime clk_period_seen = 0.0;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // Equalizer traffic, the same arithmetic as the case generator

  int unsigned traffic_state = 1;
  int traffic_mode = MODE_CONSTANT;
  int traffic_noise = 0;
  int traffic_value = 0;
  int traffic_taps [20];
  int traffic_history [20];
  int traffic_prior = -1;
  int phase_next = 0;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic traffic_start(logic [255:0] record);
    traffic_mode = int'(record[215:208]);
    traffic_state = record[207:176];
    traffic_noise = int'(record[175:168]);
    traffic_value = int'($signed(record[167:160]));
    for (int j = 0; j < 20; j++) begin
      traffic_taps[j] = int'($signed(record[8*j +: 8]));
      traffic_history[j] = 0;
    end
    traffic_prior = -1;
  endtask

  function automatic int slicer(int value, int level_unit);
    if (value >= 2 * level_unit)
      return 3;
    if (value >= 0)
      return 2;
    if (value >= -2 * level_unit)
      return 1;
    return 0;
  endfunction

  // Symbol on a boundary of the set (a, c1) held in taps 0 and 1
  function automatic int boundary_value(int unsigned state);
    int offset;
    int value;
    if (traffic_prior < 0) begin
      traffic_prior = 0;
      return -128;
    end
    offset = traffic_taps[0] * (int'((state >> 8) % 7) - 3) - int'(state[0]);
    value = traffic_taps[1] * (2 * traffic_prior - 3) + offset;
    traffic_prior = slicer(offset, traffic_taps[0]);
    return value;
  endfunction

  task automatic traffic_word(output logic [8*SYMBOLS-1:0] word);
    int value;
    for (int k = 0; k < SYMBOLS; k++) begin
      if (traffic_mode == MODE_CONSTANT) begin
        value = traffic_value;
      end else begin
        traffic_state = xorshift(traffic_state);
        if (traffic_mode == MODE_RANDOM) begin
          value = int'($signed(traffic_state[7:0]));
        end else if (traffic_mode == MODE_BOUNDARY) begin
          value = boundary_value(traffic_state);
        end else begin
          for (int j = 19; j > 0; j--)
            traffic_history[j] = traffic_history[j-1];
          traffic_history[0] = 2 * int'(traffic_state[1:0]) - 3;
          value = int'((traffic_state >> 8) % (2 * traffic_noise + 1)) - traffic_noise;
          for (int j = 0; j < 20; j++)
            value += traffic_taps[j] * traffic_history[j];
        end
      end
      if (value > 127)
        value = 127;
      if (value < -128)
        value = -128;
      word[8*k +: 8] = 8'(value);
    end
  endtask

  function automatic logic [15:0] word_checksum(logic [8*SYMBOLS-1:0] word);
    logic [15:0] total = '0;
    for (int i = 0; i < SYMBOLS / 2; i++)
      total = {total[14:0], total[15]} ^ word[16*i +: 16];
    return total;
  endfunction

  // Raw samples, checked against the spec's two-cycle delay

  int unsigned raw_state = 32'h2545_f491;
  logic [7*SYMBOLS-1:0] raw_at [8];
  logic [7*SYMBOLS-1:0] raw_marker_word = '0;
  int raw_marker_cycle = -1;
  int raw_latency = 0;

  task automatic raw_next(output logic [7*SYMBOLS-1:0] word);
    for (int i = 0; i < (7 * SYMBOLS + 31) / 32; i++) begin
      raw_state = xorshift(raw_state);
      for (int b = 0; b < 32; b++)
        if (32 * i + b < 7 * SYMBOLS)
          word[32*i + b] = raw_state[b];
    end
  endtask

  // Output record of the measured segment

  logic [3*SYMBOLS-1:0] observed [MAX_EDGES];
  int word_edge [MAX_WORDS];
  int word_line [MAX_WORDS];

  task automatic check_stream(logic [207:0] line);
    logic [2*SYMBOLS-1:0] dec_expected;
    logic [SYMBOLS-1:0] err_expected;
    int out_word;
    dec_expected = line[143:48];
    err_expected = line[47:0];
    out_word = int'(line[175:160]);
    edges_checked++;
    if (dec_o === dec_expected && err_o === err_expected)
      return;
    for (int k = 0; k < SYMBOLS; k++) begin
      if (dec_o[2*k +: 2] !== dec_expected[2*k +: 2] || err_o[k] !== err_expected[k]) begin
        fail($sformatf("E_%0d, output word %0d, symbol %0d: decision %b error sign %b, expected %b and %b",
                       cyc, out_word == 'hFFFF ? -1 : out_word, k, dec_o[2*k +: 2], err_o[k],
                       dec_expected[2*k +: 2], err_expected[k]));
        break;
      end
    end
  endtask

  task automatic measure(int length);
    int first_word;
    int last_word;
    int latency;
    int delivered;
    int cycles;
    bit match;
    first_word = int'(case_info[127:112]);
    last_word = int'(case_info[111:96]);
    latency = 0;
    for (int d = 1; d <= 30 && latency == 0; d++) begin
      match = 1'b1;
      for (int n = first_word; n <= last_word && match; n++) begin
        int position;
        position = word_edge[n] + d - 1;
        if (word_edge[n] < 0 || word_line[n] < 0 || position >= length)
          match = 1'b0;
        else if (observed[position] !== {stream[word_line[n]][143:48], stream[word_line[n]][47:0]})
          match = 1'b0;
      end
      if (match)
        latency = d;
    end
    if (latency == 0) begin
      fail("latency: the decisions never match the reference words at one offset");
      return;
    end
    delivered = 0;
    for (int n = first_word; n <= last_word; n++)
      if (observed[word_edge[n] + latency - 1] === {stream[word_line[n]][143:48], stream[word_line[n]][47:0]})
        delivered++;
    cycles = word_edge[last_word] - word_edge[first_word] + 1;
    if ((SYMBOLS * delivered) % cycles == 0)
      $display("FIGURE symbols_per_cycle %0d", SYMBOLS * delivered / cycles);
    else
      $display("FIGURE symbols_per_cycle %0.3f", real'(SYMBOLS * delivered) / real'(cycles));
    $display("FIGURE latency_cycles %0d", latency);
    if (raw_latency == 0)
      fail("raw latency: the marked raw word never appeared on raw_o");
    else
      $display("FIGURE raw_latency_cycles %0d", raw_latency);
  endtask

  // Compute side: resets, traffic and output checks, one clk edge at a time

  initial begin : compute_side
    int since_fall;
    int rise_count;
    int line_index;
    int line_repeat;
    int length;
    bit in_reset;
    bit measuring;
    logic [207:0] line;
    logic [8*SYMBOLS-1:0] word;
    logic [7*SYMBOLS-1:0] raw_word;
    logic [7*SYMBOLS-1:0] raw_expected;

    wait (case_loaded);
    for (int n = 0; n < MAX_WORDS; n++) begin
      word_edge[n] = -1;
      word_line[n] = -1;
    end
    for (int i = 0; i < 8; i++)
      raw_at[i] = '0;
    line_index = 1;
    line_repeat = 0;
    seg = 0;
    cyc = RESET_BASE;
    in_reset = 1'b1;
    since_fall = 0;
    rise_count = 0;
    length = int'(segments[1][127:96]);
    measuring = segments[1][0];
    if (case_info[0])
      raw_marker_cycle = int'(case_info[95:64]);
    fork
      begin
        #(real'(segments[1][95:64]) / 1000.0);
        rst_n = 1'b1;
      end
    join_none

    forever begin
      @(posedge clk);
      edges_total++;
      if (!rst_n) begin
        in_reset = 1'b1;
        running = 1'b0;
        since_fall++;
        rise_count = 0;
        cyc = RESET_BASE + since_fall;
      end else if (in_reset) begin
        since_fall++;
        rise_count++;
        cyc = rise_count - FIRST_WORD_EDGE;
        if (cyc == 0) begin
          in_reset = 1'b0;
          running = 1'b1;
        end
      end else begin
        cyc++;
      end

      @(negedge clk);

      // Outputs after this edge
      raw_expected = raw_at[(edges_total - 1) & 7];
      if (running) begin
        line = stream[line_index];
        check_stream(line);
        if (measuring) begin
          observed[cyc] = {dec_o, err_o};
          if (line[191:176] != 16'hFFFF) begin
            word_edge[int'(line[191:176])] = cyc;
          end
          if (line[175:160] != 16'hFFFF && word_line[int'(line[175:160])] < 0)
            word_line[int'(line[175:160])] = line_index;
        end
        if (line_repeat < int'(line[207:192])) begin
          line_repeat++;
        end else begin
          line_index++;
          line_repeat = 0;
        end
        if (cyc >= 1) begin
          if (raw_o !== raw_expected)
            fail($sformatf("raw_o after E_%0d is %h, expected %h", cyc, raw_o, raw_expected));
        end else if (raw_o !== raw_expected && raw_o !== '0) begin
          fail($sformatf("raw_o after E_0 is neither 0 nor the raw word"));
        end
        if (raw_marker_cycle >= 0 && raw_latency == 0 && cyc > raw_marker_cycle
            && cyc <= raw_marker_cycle + 8 && raw_o === raw_marker_word)
          raw_latency = cyc - raw_marker_cycle + 1;
      end else if (since_fall >= RESET_GRACE) begin
        if (dec_o !== '0 || err_o !== '0)
          fail($sformatf("decisions or error signs not 0 in reset (%h %h)", dec_o, err_o));
        if (cyc < -RAW_SETTLE && raw_o !== '0)
          fail("raw_o not 0 in reset");
        else if (cyc >= -RAW_SETTLE && raw_o !== '0 && raw_o !== raw_expected)
          fail("raw_o leaving reset is neither 0 nor the raw word");
      end

      // End of a segment: the next reset falls before the next edge
      if (running && cyc == length - 1) begin
        if (measuring)
          measure(length);
        if (seg == segment_count - 1)
          break;
        seg++;
        running = 1'b0;
        in_reset = 1'b1;
        cyc = RESET_BASE;
        since_fall = 0;
        length = int'(segments[seg+1][127:96]);
        measuring = segments[seg+1][0];
        fork
          begin
            #(real'(segments[seg+1][63:32]) / 1000.0);
            rst_n = 1'b0;
            #(real'(segments[seg+1][95:64]) / 1000.0);
            rst_n = 1'b1;
          end
        join_none
      end

      // Inputs for the next edge
      if ((running || (in_reset && rst_n && cyc == -1)) && cyc + 1 < length) begin
        while (phase_next < phase_count && int'(phases[phase_next+1][255:248]) == seg
               && int'($signed(phases[phase_next+1][247:216])) == cyc + 1) begin
          traffic_start(phases[phase_next+1]);
          phase_next++;
        end
        traffic_word(word);
        if (line_repeat == 0 && word_checksum(word) !== stream[line_index][159:144])
          fail($sformatf("stimulus for E_%0d differs from the case generator's", cyc + 1));
        eq_i = word;
      end else begin
        for (int i = 0; i < SYMBOLS / 4; i++)
          eq_i[32*i +: 32] = $urandom;
      end
      raw_next(raw_word);
      if (running && cyc + 1 == raw_marker_cycle) begin
        for (int i = 0; i < SYMBOLS; i++)
          raw_word[7*i +: 7] = 7'(i) ^ 7'h55;
        raw_marker_word = raw_word;
      end
      raw_i = raw_word;
      raw_at[(edges_total + 1) & 7] = raw_word;
    end

    traffic_done = 1'b1;
    wait (ring_done);
    repeat (4) @(negedge clk);
    $display("Checked %0d edges; %0d ring accesses (slowest answer %0d cycles), %0d busy answers retried, %0d error answers retried, %0d forwarded flits",
             edges_checked, ring_accesses, ring_slowest, ring_busy_answers, ring_error_retries, forwards_checked);
    if (case_info[0])
      $display("FIGURE cycles %0d", edges_total);
    finish_run();
  end

  // Ring host: one operation after another, every ring_o flit checked

  logic ring_live = 1'b0;
  longint ring_now = 0;
  bit outstanding = 1'b0;
  logic [9:0] outstanding_address = '0;
  bit answer_valid = 1'b0;
  logic [47:0] answer = '0;
  int answer_cycle = 0;
  bit forward_due = 1'b0;
  logic [47:0] forward_expected = '0;
  logic [255:0] nowait_op = '0;

  function automatic longint progress_key(int segment, int cycle);
    return longint'(segment) * 64'h1_0000_0000 + longint'(cycle) + 64'h8000_0000;
  endfunction

  function automatic string flit_text(logic [47:0] value);
    return $sformatf("{valid %b kind %b hop %0d address %03h data %08h}", value[47], value[46:45],
                     value[44:42], value[41:32], value[31:0]);
  endfunction

  task automatic ring_cycle();
    logic [47:0] seen;
    @(negedge ring_clk);
    ring_now++;
    seen = ring_o;
    if (!ring_live)
      return;
    if (forward_due) begin
      forward_due = 1'b0;
      forwards_checked++;
      if (seen !== forward_expected)
        fail($sformatf("ring_o %s, expected %s", flit_text(seen), flit_text(forward_expected)));
      return;
    end
    if ($isunknown(seen)) begin
      fail($sformatf("ring_o unknown: %b", seen));
      return;
    end
    if (!seen[47]) begin
      if (seen !== '0)
        fail($sformatf("empty slot with bits set: %s", flit_text(seen)));
      return;
    end
    if (!seen[46])
      fail($sformatf("request on ring_o that no one sent: %s", flit_text(seen)));
    else if (!outstanding || seen[41:32] !== outstanding_address || seen[44:42] !== 3'd0)
      fail($sformatf("unexpected response on ring_o: %s", flit_text(seen)));
    else if (answer_valid)
      fail($sformatf("second response to one request: %s", flit_text(seen)));
    else begin
      answer_valid = 1'b1;
      answer = seen;
      answer_cycle = cyc;
    end
  endtask

  // One ring_clk edge in ring reset, with another node's request on ring_i
  task automatic ring_reset_cycle(logic [47:0] passing);
    ring_rst_n = 1'b0;
    ring_i = passing;
    @(negedge ring_clk);
    ring_now++;
    if (ring_o !== '0)
      fail($sformatf("ring_o %s after the first ring_clk edge of a ring reset", flit_text(ring_o)));
    ring_i = '0;
    ring_rst_n = 1'b1;
  endtask

  // Whether the next ring_clk edge leaves room for a ring reset before the following clk edge
  function automatic bit clk_clear_of_take();
    realtime offset;
    if (clk_period_seen <= 0.0)
      return 1'b0;
    offset = $realtime + RING_HALF_NS - clk_rise;
    while (offset >= clk_period_seen)
      offset -= clk_period_seen;
    return offset >= CLK_MARGIN_NS && offset <= clk_period_seen - CANCEL_DELAY_NS - CLK_MARGIN_NS;
  endfunction

  function automatic bit past(logic [255:0] op);
    return progress_key(seg, cyc) > progress_key(int'(op[199:192]), int'($signed(op[191:160])));
  endfunction

  task automatic wait_issue(logic [255:0] op);
    while (progress_key(seg, cyc) < progress_key(int'(op[239:232]), int'($signed(op[231:200]))))
      ring_cycle();
  endtask

  task automatic send(logic [47:0] value);
    ring_i = value;
    ring_cycle();
    ring_i = '0;
  endtask

  function automatic bit is_busy(logic [47:0] value);
    return value[46:45] == KIND_REFUSED && value[31:0] == DATA_BUSY;
  endfunction

  function automatic bit is_error(logic [47:0] value);
    return value[46:45] == KIND_REFUSED && value[31:0] == DATA_ERROR;
  endfunction

  task automatic wait_answer(logic [255:0] op, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b0;
    while (!answer_valid) begin
      if (past(op)) begin
        fail($sformatf("ring operation %0d (%s) not answered by its deadline, cycle %0d",
                       int'(op[15:0]), flit_text(op[143:96]), int'($signed(op[191:160]))));
        return;
      end
      if (waited++ > RING_TIMEOUT) begin
        fail($sformatf("ring operation %0d never answered", int'(op[15:0])));
        return;
      end
      ring_cycle();
    end
    ok = 1'b1;
  endtask

  task automatic judge(logic [255:0] op, logic [47:0] got, int issued);
    logic [47:0] expected;
    logic [31:0] mask;
    int flags;
    expected = op[95:48];
    mask = op[47:16];
    flags = int'(op[247:240]);
    if (flags & F_OK_OR_ERROR) begin
      if (got[46:45] != KIND_OK && !is_error(got))
        fail($sformatf("ring operation %0d: %s, expected ok or error", int'(op[15:0]), flit_text(got)));
      else
        $display("Ring operation %0d, sent across a reset of rst_n: answered %s in segment %0d cycle %0d",
                 int'(op[15:0]), got[46:45] == KIND_OK ? "ok" : "error", seg, answer_cycle);
      return;
    end
    if (got[47:32] !== expected[47:32] || (got[31:0] & mask) !== (expected[31:0] & mask)) begin
      fail($sformatf("ring operation %0d (%s): answer %s, expected %s", int'(op[15:0]),
                     flit_text(op[143:96]), flit_text(got), flit_text(expected)));
      return;
    end
    if ((flags & F_CYCLE) && (int'(got[31:0]) < issued || int'(got[31:0]) > answer_cycle))
      fail($sformatf("CYCLE read %0d outside cycles %0d to %0d", got[31:0], issued, answer_cycle));
  endtask

  // Send, retry as the flags allow, and check the final answer
  task automatic do_access(logic [255:0] op, bit flood);
    int flags;
    int issued;
    bit ok;
    flags = int'(op[247:240]);
    forever begin
      outstanding = 1'b1;
      outstanding_address = op[137:128];
      answer_valid = 1'b0;
      issued = cyc;
      if (flood) begin
        while (!answer_valid) begin
          if (past(op)) begin
            fail($sformatf("ring operation %0d: no answer to repeated requests", int'(op[15:0])));
            outstanding = 1'b0;
            return;
          end
          send(op[143:96]);
        end
        flood = 1'b0;
        $display("Ring operation %0d, repeated from the first slot after ring_rst_n: first answer %s at cycle %0d",
                 int'(op[15:0]), flit_text(answer), answer_cycle);
        if (is_busy(answer)) begin
          ring_busy_answers++;
          answer_valid = 1'b0;
          for (int i = 0; i < LATE_ANSWER_WAIT && !answer_valid; i++)
            ring_cycle();
          if (!answer_valid) begin
            outstanding = 1'b0;
            continue;
          end
          if (is_busy(answer)) begin
            outstanding = 1'b0;
            continue;
          end
        end
      end else begin
        send(op[143:96]);
        wait_answer(op, ok);
        if (!ok) begin
          outstanding = 1'b0;
          return;
        end
      end
      outstanding = 1'b0;
      ring_accesses++;
      if (seg == int'(op[239:232]) && answer_cycle - issued > ring_slowest)
        ring_slowest = answer_cycle - issued;
      if (is_busy(answer) && (flags & F_RETRY_BUSY)) begin
        ring_busy_answers++;
        continue;
      end
      if (is_error(answer) && (flags & F_ERROR_RETRY)) begin
        ring_error_retries++;
        repeat (4) ring_cycle();
        continue;
      end
      break;
    end
    judge(op, answer, issued);
  endtask

  initial begin : ring_host
    logic [255:0] op;
    int kind;
    int flags;
    int issued;
    bit ok;
    realtime taken_at;
    wait (case_loaded);
    ring_rst_n = 1'b0;
    repeat (6)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4)
      ring_cycle();
    ring_live = 1'b1;

    for (int i = 0; i < op_count; i++) begin
      op = ops[i+1];
      kind = int'(op[255:248]);
      flags = int'(op[247:240]);
      case (kind)
        OP_ACCESS, OP_FLOOD: begin
          if (flags & F_IDLE_FIRST)
            repeat (16) ring_cycle();
          else if (!(flags & F_FULL_RATE) && kind == OP_ACCESS)
            repeat (2) ring_cycle();
          wait_issue(op);
          do_access(op, kind == OP_FLOOD);
        end
        OP_NOWAIT: begin
          repeat (2) ring_cycle();
          wait_issue(op);
          nowait_op = op;
          outstanding = 1'b1;
          outstanding_address = op[137:128];
          answer_valid = 1'b0;
          send(op[143:96]);
        end
        OP_WAIT: begin
          wait_answer(op, ok);
          outstanding = 1'b0;
          if (ok) begin
            ring_accesses++;
            judge(nowait_op, answer, cyc);
          end
        end
        OP_FORWARD: begin
          wait_issue(op);
          forward_due = 1'b1;
          forward_expected = op[95:48];
          send(op[143:96]);
        end
        OP_RING_RESET: begin
          wait_issue(op);
          ring_reset_cycle(op[95:48]);
        end
        OP_CANCEL: begin
          repeat (2) ring_cycle();
          wait_issue(op);
          outstanding = 1'b1;
          outstanding_address = op[137:128];
          answer_valid = 1'b0;
          if (op[159:144] == 0) begin
            // The ring reset overtakes the request before the clk side can have sampled it.
            while (!clk_clear_of_take())
              ring_cycle();
            ring_i = op[143:96];
            @(posedge ring_clk);
            taken_at = $realtime;
            #(CANCEL_DELAY_NS);
            ring_rst_n = 1'b0;
            ring_i = '0;
            if (clk_rise > taken_at)
              fail($sformatf("ring operation %0d: a clk edge fell between its take and the ring reset",
                             int'(op[15:0])));
            @(negedge ring_clk);
            ring_now++;
            if (ring_o !== '0)
              fail($sformatf("ring_o %s after the edge that took ring operation %0d",
                             flit_text(ring_o), int'(op[15:0])));
            $display("Ring operation %0d overtaken by ring_rst_n %0.3f ns after it was taken, cycle %0d",
                     int'(op[15:0]), CANCEL_DELAY_NS, cyc);
          end else begin
            send(op[143:96]);
            repeat (int'(op[159:144]) - 1)
              ring_cycle();
            if (answer_valid)
              fail($sformatf("ring operation %0d answered before the ring reset, so it was not crossing",
                             int'(op[15:0])));
            else
              $display("Ring operation %0d cancelled by ring_rst_n at cycle %0d", int'(op[15:0]), cyc);
          end
          outstanding = 1'b0;
          ring_reset_cycle(op[95:48]);
        end
        default: begin
          fail($sformatf("unknown ring operation %0d", kind));
        end
      endcase
    end
    ring_done = 1'b1;
    forever
      ring_cycle();
  end

endmodule
