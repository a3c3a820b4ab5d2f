// Ring reads in every slot across the clk reset release, at every ring_clk phase
module dfe_lane_reset_flood_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOLS = 48;
  localparam realtime RING_PERIOD = 4.0;
  localparam int PHASES = 40;
  localparam realtime PHASE_STEP = 0.1;

  // Trial timing
  // The clk reset is released at a falling clk edge about RELEASE_AFTER ns
  // into a trial, and requests go out until WINDOW ns after edge 1. Pulse
  // trials drop rst_n PULSE_DELAY ns after a ring_clk edge that took a
  // request, for PULSE_WIDTH ns and up to the next falling clk edge.
  localparam realtime RELEASE_AFTER = 32.0;
  localparam realtime WINDOW = 400.0;
  localparam realtime PULSE_WIDTH = 5.0;
  localparam int PULSES = 7;
  localparam realtime PULSE_DELAY [PULSES] = '{0.5, 2.0, 4.0, 8.0, 12.0, 16.0, 20.0};

  // ring_o is read this long after each ring_clk edge, and ring_i driven then
  localparam realtime SAMPLE_DELAY = 0.5;

  // Bounds
  localparam int ANSWER_CYCLES = 32;
  localparam int BUSY_STREAK = 32;
  localparam int REPORTED_FAILURES = 10;

  // E0 is this edge of a release
  localparam int FIRST_WORD_EDGE = 40;

  // Ring flits
  localparam logic [1:0] OK = 2'b10;
  localparam logic [1:0] REFUSED = 2'b11;
  localparam logic [31:0] BUSY = 32'd1;
  localparam logic [31:0] ERROR = 32'd2;
  localparam logic [9:0] CYCLE = 10'h002;
  localparam logic [47:0] READ_CYCLE = {1'b1, 2'b00, 3'd0, CYCLE, 32'd0};

  realtime                period_ns = 0.8571;
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [2*SYMBOLS-1:0]   dec_o;
  logic [SYMBOLS-1:0]     err_o;
  logic [7*SYMBOLS-1:0]   raw_o;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [47:0]            ring_i = '0;
  logic [47:0]            ring_o;
  logic [15:0]            scan_out;

  dfe_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .eq_i       ('0),
    .dec_o      (dec_o),
    .err_o      (err_o),
    .raw_i      ('0),
    .raw_o      (raw_o),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_i     (ring_i),
    .ring_o     (ring_o),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // Clocks
  // clk edges are placed from time 0 so that rounding to the picosecond does
  // not add up. ring_clk can be stopped and restarted at a new phase, and
  // ring_next is then its first rising edge.
  task automatic run_clk();
    longint edge_count = 0;
    forever begin
      edge_count++;
      wait_until(edge_count * period_ns / 2);
      clk = ~clk;
    end
  endtask

  bit      ring_running = 1'b0;
  int      ring_restarts = 0;
  realtime ring_next;

  task automatic run_ring_clk();
    int restart;
    forever begin
      wait (ring_running);
      restart = ring_restarts;
      wait_until(ring_next);
      if (ring_running && restart == ring_restarts) begin
        ring_clk = 1'b1;
        #(RING_PERIOD / 2);
        ring_clk = 1'b0;
        ring_next += RING_PERIOD;
      end
    end
  endtask

  // clk edges and releases
  // A release's edge 1 is the first rising clk edge with rst_n high. Its
  // index among all clk edges marks the start of an epoch of CYCLE.
  int clk_edges = 0;
  bit clk_released = 1'b0;
  int release_edges[$];

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n !== 1'b1) begin
      clk_released = 1'b0;
    end else if (!clk_released) begin
      clk_released = 1'b1;
      release_edges.push_back(clk_edges);
    end
  end

  // Port's first request sample after reset
  // The simulator reports the port's own assertion and fails the run on it.
  // This copy of its condition ties a failure to the trial it happened in.
  logic [3:0] port_reset_history = 'x;
  int late_requests = 0;

  always @(posedge clk) begin
    port_reset_history = {port_reset_history[2:0], dut.u_control.u_port.rst_n};
    if (dut.u_control.u_port.pin_rst_n === 1'b1 && port_reset_history[0] === 1'b1 &&
        port_reset_history[2] === 1'b1 && port_reset_history[3] === 1'b0 &&
        dut.u_control.u_port.req_seen !== 1'b0) begin
      late_requests++;
      fail("request line already up at the port's first sample after reset");
    end
  end

  // Ring host
  // One read of CYCLE is outstanding at a time. A refused read is sent again
  // in the next slot, so the node sees a request in every slot it could take.
  bit      host_on = 1'b0;
  bit      host_sending = 1'b0;
  realtime window_end;
  bit      window_over;
  bit      sent_last;
  bit      pending;
  bit      stalled;
  int      waited;
  int      busy_streak;
  int      take_edge;
  int      take_epoch;
  realtime take_time;
  int      clk_edges_at_ring_edge;
  string   trial_failure;

  // Trial counts
  int requests;
  int takes;
  int busy_answers;
  int error_answers;
  int ok_by_epoch[3];
  int aborted;
  int longest_answer;

  // Totals
  int total_requests = 0;
  int total_ok = 0;
  int total_busy = 0;
  int total_error = 0;
  int total_aborted = 0;
  int total_longest = 0;
  int total_late = 0;
  int trials = 0;
  int failed_trials = 0;
  int failed_single = 0;
  int pulses = 0;
  int pulses_before_answer = 0;

  // A trial keeps its first two reasons to fail
  int trial_reasons = 0;

  function automatic void fail(string reason);
    string entry = $sformatf("%s at %0.3f ns", reason, $realtime);
    trial_reasons++;
    if (trial_reasons == 1) trial_failure = entry;
    else if (trial_reasons == 2) trial_failure = {trial_failure, "; then ", entry};
  endfunction

  // A read lands no earlier than two clk edges after its take, the request
  // synchronizer's depth, and no later than the ring_clk edge that answers it.
  function automatic void check_value(logic [31:0] value, int answer_edge);
    int landing;

    if (take_epoch == 0) begin
      fail("ok answer to a read taken before the clk reset was released");
      return;
    end
    landing = release_edges[take_epoch - 1] + FIRST_WORD_EDGE - 1 + int'(value);
    if (landing < take_edge + 2 || landing > answer_edge) begin
      fail($sformatf("CYCLE read %0d, outside %0d to %0d of its crossing", value,
                     take_edge + 2 - release_edges[take_epoch - 1] - FIRST_WORD_EDGE + 1,
                     answer_edge - release_edges[take_epoch - 1] - FIRST_WORD_EDGE + 1));
    end
  endfunction

  task automatic judge_slot(logic [47:0] flit);
    if ($isunknown(flit)) begin
      fail($sformatf("unknown flit %h on ring_o", flit));
      stalled = 1'b1;
      return;
    end

    // The slot that held our request: taken or refused in place
    if (sent_last) begin
      if (!flit[47]) begin
        pending = 1'b1;
        waited = 0;
        takes++;
        take_edge = clk_edges_at_ring_edge;
        take_epoch = release_edges.size();
        take_time = $realtime - SAMPLE_DELAY;
      end else if (flit[46:45] == REFUSED && flit[44:32] == {3'd0, CYCLE} && flit[31:0] == BUSY) begin
        busy_answers++;
        busy_streak++;
        if (busy_streak > BUSY_STREAK) begin
          fail($sformatf("node busy for %0d requests in a row", busy_streak));
          stalled = 1'b1;
        end
      end else if (flit[46:45] == REFUSED && flit[44:32] == {3'd0, CYCLE} && flit[31:0] == ERROR) begin
        error_answers++;
        busy_streak = 0;
      end else begin
        fail($sformatf("unexpected answer %h", flit));
      end
      return;
    end

    // A taken request answered in an empty slot
    if (pending) begin
      waited++;
      if (!flit[47]) begin
        if (waited > ANSWER_CYCLES) begin
          fail($sformatf("read taken at %0.3f ns unanswered after %0d ring cycles", take_time, ANSWER_CYCLES));
          stalled = 1'b1;
        end
        return;
      end
      pending = 1'b0;
      busy_streak = 0;
      if (waited > longest_answer) longest_answer = waited;
      if (flit[46:45] == OK && flit[44:32] == {3'd0, CYCLE}) begin
        ok_by_epoch[take_epoch]++;
        check_value(flit[31:0], clk_edges_at_ring_edge);
      end else if (flit[46:45] == REFUSED && flit[44:32] == {3'd0, CYCLE} && flit[31:0] == ERROR) begin
        aborted++;
      end else begin
        fail($sformatf("unexpected response %h", flit));
      end
      return;
    end

    if (flit !== '0) fail($sformatf("flit %h on ring_o with no request out", flit));
  endtask

  always @(posedge ring_clk) begin
    clk_edges_at_ring_edge = clk_edges;
    #(SAMPLE_DELAY);
    if (host_on) begin
      judge_slot(ring_o);
      if ($realtime >= window_end) window_over = 1'b1;
    end
    sent_last = host_on && host_sending && !window_over && !pending && !stalled;
    if (sent_last) requests++;
    ring_i <= sent_last ? READ_CYCLE : '0;
  end

  // One trial
  // Variant 0 releases the clk reset once. Variant n releases it, waits for
  // an ok answer and then for the next take, and drops rst_n PULSE_DELAY[n-1]
  // ns after that take's ring_clk edge.
  task automatic run_trial(realtime phase, int variant);
    realtime start;
    realtime edge_one;
    int      takes_before;
    int      last_epoch;

    // Both resets, ring_clk stopped
    host_on = 1'b0;
    if (ring_running) @(negedge ring_clk);
    ring_running = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_PERIOD);

    // ring_clk rises phase ns after edge 1 of the coming release, and at
    // every ring period before and after that
    @(posedge clk);
    start = $realtime;
    edge_one = start + $ceil(RELEASE_AFTER / period_ns) * period_ns;
    ring_next = edge_one + phase - RING_PERIOD * $floor((edge_one + phase - start - 0.5) / RING_PERIOD);
    ring_restarts++;
    ring_running = 1'b1;

    // Ring reset released, then the node's own synchronizer
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // Host on
    @(negedge ring_clk);
    release_edges.delete();
    trial_failure = "";
    trial_reasons = 0;
    window_end = edge_one + WINDOW;
    window_over = 1'b0;
    sent_last = 1'b0;
    pending = 1'b0;
    stalled = 1'b0;
    busy_streak = 0;
    requests = 0;
    takes = 0;
    busy_answers = 0;
    error_answers = 0;
    ok_by_epoch = '{0, 0, 0};
    aborted = 0;
    longest_answer = 0;
    late_requests = 0;
    host_sending = 1'b1;
    host_on = 1'b1;

    // Release half a period before edge 1
    wait_until(edge_one - period_ns / 2);
    rst_n = 1'b1;

    // Short clk reset on a crossing
    if (variant > 0) begin
      wait (ok_by_epoch[1] > 0 || window_over || stalled);
      takes_before = takes;
      wait (takes > takes_before || window_over || stalled);
      if (window_over || stalled) begin
        fail("no take to place the rst_n pulse on");
      end else begin
        wait_until(take_time + PULSE_DELAY[variant - 1]);
        pulses++;
        if (pending) pulses_before_answer++;
        rst_n = 1'b0;
        #(PULSE_WIDTH);
        @(negedge clk);
        rst_n = 1'b1;
      end
    end

    // Window, then the last answer
    wait (window_over);
    while (pending && !stalled) @(negedge ring_clk);
    @(negedge ring_clk);
    host_on = 1'b0;

    // Verdict
    last_epoch = release_edges.size();
    if (last_epoch != (variant > 0 ? 2 : 1)) begin
      fail($sformatf("%0d clk releases seen", last_epoch));
    end else if (ok_by_epoch[last_epoch] == 0) begin
      fail("no ok answer after the last release");
    end

    trials++;
    total_requests += requests;
    total_ok += ok_by_epoch[0] + ok_by_epoch[1] + ok_by_epoch[2];
    total_busy += busy_answers;
    total_error += error_answers;
    total_aborted += aborted;
    total_late += late_requests;
    if (longest_answer > total_longest) total_longest = longest_answer;
    if (trial_failure != "") begin
      failed_trials++;
      if (variant == 0) failed_single++;
      if (failed_trials <= REPORTED_FAILURES) begin
        $error("phase %0.1f ns, %s: %s", phase,
               variant > 0 ? $sformatf("pulse %0.1f ns after a take", PULSE_DELAY[variant - 1]) : "one release",
               trial_failure);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      run_clk();
      run_ring_clk();
    join_none

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int variant = 0; variant <= PULSES; variant++) begin
        run_trial(phase * PHASE_STEP, variant);
      end
    end

    $display("period %0.4f ns: %0d trials, %0d failed (%0d of %0d with one release), %0d requests, %0d ok, %0d busy, %0d error, %0d aborted, longest answer %0d ring cycles, %0d of %0d pulses before the answer, %0d late requests",
             period_ns, trials, failed_trials, failed_single, PHASES, total_requests, total_ok, total_busy, total_error, total_aborted,
             total_longest, pulses_before_answer, pulses, total_late);
    if (failed_trials > 0) begin
      $error("%0d of %0d trials failed", failed_trials, trials);
      $display("RESET FLOOD FAIL");
    end else begin
      $display("RESET FLOOD PASS");
    end
    $finish;
  end

endmodule
