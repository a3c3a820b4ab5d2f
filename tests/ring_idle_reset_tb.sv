// Two chained lanes whose ring_clk starts only after the clk reset
module dfe_lane_ring_idle_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOLS = 48;
  localparam int LANES = 2;
  localparam realtime RING_PERIOD = 4.0;

  // ring_o is read this long after each ring_clk edge, and ring_i driven then
  localparam realtime SAMPLE_DELAY = 0.5;

  // Power-up value of each lane's request register
  localparam logic REQUEST_START [LANES] = '{1'b0, 1'b1};

  // Timing
  // The ring reset is released and asserted again with ring_clk stopped,
  // then rst_n is released. ring_clk starts IDLE_CYCLES clk cycles after
  // that, well after the first word, at a phase that is no multiple of clk.
  localparam realtime RING_RELEASE = 5.0;
  localparam realtime RING_ASSERT = 10.0;
  localparam realtime CLK_RELEASE = 20.0;
  localparam int IDLE_CYCLES = 120;
  localparam realtime RING_PHASE = 1.37;

  // Bounds
  localparam int ANSWER_SLOTS = 32;
  localparam int BUSY_LIMIT = 32;
  localparam int REPORTED_FAILURES = 20;

  // Ring flits and registers
  localparam logic [1:0] READ = 2'b00;
  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] OK = 2'b10;
  localparam logic [1:0] REFUSED = 2'b11;
  localparam logic [31:0] BUSY = 32'd1;
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] CYCLE = 10'h002;
  localparam logic [9:0] SAMPLE = 10'h006;
  localparam logic [9:0] SET_B_C1 = 10'h061;

  realtime               period_ns = 0.8571;
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic [47:0]           ring_in = '0;
  wire  [47:0]           ring [LANES + 1];

  assign ring[0] = ring_in;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2*SYMBOLS-1:0] dec_o;
    logic [SYMBOLS-1:0]   err_o;
    logic [7*SYMBOLS-1:0] raw_o;
    logic [15:0]          scan_out;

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
      .ring_i     (ring[lane]),
      .ring_o     (ring[lane + 1]),
      .scan_en    (1'b0),
      .scan_in    ('0),
      .scan_out   (scan_out)
    );

    // Request register at its power-up value, kept until a ring_clk edge
    initial begin
      force dut.u_control.u_node.cross_req = REQUEST_START[lane];
      #0.001;
      release dut.u_control.u_node.cross_req;
    end
  end

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // Failures
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= REPORTED_FAILURES) $error("%s", reason);
  endfunction

  // Clocks
  bit      ring_running = 1'b0;
  realtime ring_start;

  task automatic run_clk();
    longint edge_count = 0;
    forever begin
      edge_count++;
      wait_until(edge_count * period_ns / 2);
      clk = ~clk;
    end
  endtask

  task automatic run_ring_clk();
    longint edge_count = 0;
    wait (ring_running);
    forever begin
      wait_until(ring_start + edge_count * RING_PERIOD);
      ring_clk = 1'b1;
      wait_until(ring_start + (edge_count + 0.5) * RING_PERIOD);
      ring_clk = 1'b0;
      edge_count++;
    end
  endtask

  // Each lane's clk side while the ring side is in reset
  // Until ring_clk starts the request register keeps its power-up value and
  // the port sees it through its synchronizer, but no access may execute.
  int executions [LANES];
  int idle_samples [LANES];
  int request_seen [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_watch
    logic [3:0] port_history = '0;

    always @(negedge clk) begin
      port_history = {port_history[2:0], g_lane[lane].dut.u_control.u_port.rst_n === 1'b1};
      if (g_lane[lane].dut.u_control.u_registers.access_valid === 1'b1) begin
        executions[lane]++;
        if (!ring_running || ring_rst_n !== 1'b1) fail($sformatf("lane %0d executed an access while the ring side was in reset", lane));
      end
      if (!ring_running && port_history == 4'b1111) begin
        idle_samples[lane]++;
        if (g_lane[lane].dut.u_control.u_node.cross_req !== REQUEST_START[lane]) begin
          fail($sformatf("lane %0d request register %b, expected its power-up value %b",
                         lane, g_lane[lane].dut.u_control.u_node.cross_req, REQUEST_START[lane]));
        end
        if (g_lane[lane].dut.u_control.u_port.req_seen === REQUEST_START[lane]) request_seen[lane]++;
      end
    end
  end

  // Ring host
  // One access at a time into lane 0, with hop naming the lane. The first
  // flit out of the chain after the request is its answer, and busy is
  // retried in the next slot.
  task automatic next_slot();
    @(posedge ring_clk);
    #(SAMPLE_DELAY);
  endtask

  task automatic access(int lane, logic [1:0] kind, logic [9:0] address, logic [31:0] data,
                        output logic [31:0] read_data);
    logic [47:0] flit;
    logic [47:0] answer;
    int          busy = 0;
    int          waited;
    int          executed_before [LANES] = executions;

    flit = {1'b1, kind, 3'(lane), address, data};
    forever begin
      next_slot();
      ring_in = flit;
      next_slot();
      ring_in = '0;
      waited = 0;
      while (ring[LANES] === 48'd0 && waited < ANSWER_SLOTS) begin
        next_slot();
        waited++;
      end
      answer = ring[LANES];
      if (answer[47:45] === {1'b1, REFUSED} && answer[44:32] === {3'd0, address} && answer[31:0] === BUSY) begin
        busy++;
        if (busy > BUSY_LIMIT) break;
      end else begin
        break;
      end
    end

    read_data = answer[31:0];
    if (answer[47:45] !== {1'b1, OK} || answer[44:32] !== {3'd0, address}) begin
      fail($sformatf("lane %0d, %s of %h: answer %h", lane, kind == READ ? "read" : "write", address, answer));
    end else begin
      for (int other = 0; other < LANES; other++) begin
        if (executions[other] != executed_before[other] + (other == lane)) begin
          fail($sformatf("lane %0d, %s of %h executed %0d times in lane %0d", lane, kind == READ ? "read" : "write",
                         address, executions[other] - executed_before[other], other));
        end
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] first_cycle;

    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      run_clk();
      run_ring_clk();
    join_none

    // Ring reset released and asserted again with ring_clk stopped
    wait_until(RING_RELEASE);
    ring_rst_n = 1'b1;
    wait_until(RING_ASSERT);
    ring_rst_n = 1'b0;

    // clk reset released as usual
    wait_until(CLK_RELEASE);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40 + IDLE_CYCLES) @(posedge clk);

    // ring_clk starts, the ring reset is applied and released
    ring_start = $realtime + RING_PHASE;
    ring_running = 1'b1;
    @(posedge ring_clk);
    #(SAMPLE_DELAY);
    for (int lane = 0; lane < LANES; lane++) begin
      if (ring[lane + 1] !== 48'd0) fail($sformatf("lane %0d ring_o %h after the first ring_clk edge in reset", lane, ring[lane + 1]));
    end
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // Both lanes answer
    for (int lane = 0; lane < LANES; lane++) begin
      access(lane, READ, ID, '0, value);
      if (value[31:8] !== {16'h4446, 8'(dfe_pkg::N_TAIL)}) fail($sformatf("lane %0d ID %h", lane, value));
      access(lane, READ, STATUS, '0, value);
      if (value[6] !== 1'b1 || value[4:0] !== 5'd0) fail($sformatf("lane %0d STATUS %h, expected lane_on and nothing armed", lane, value));
      access(lane, WRITE, SAMPLE, 32'(17 + lane), value);
      access(lane, READ, SAMPLE, '0, value);
      if (value !== 32'(17 + lane)) fail($sformatf("lane %0d SAMPLE reads %0d after a write of %0d", lane, value, 17 + lane));
      access(lane, WRITE, SET_B_C1, 32'(3 + lane), value);
      access(lane, READ, SET_B_C1, '0, value);
      if (value !== 32'(3 + lane)) fail($sformatf("lane %0d SET_B c1 reads %0d after a write of %0d", lane, value, 3 + lane));
      access(lane, READ, CYCLE, '0, first_cycle);
      access(lane, READ, CYCLE, '0, value);
      if (!(value > first_cycle && first_cycle > IDLE_CYCLES)) fail($sformatf("lane %0d CYCLE reads %0d then %0d", lane, first_cycle, value));
    end

    // Both power-up values reached the ports
    for (int lane = 0; lane < LANES; lane++) begin
      if (idle_samples[lane] < IDLE_CYCLES / 2 || request_seen[lane] != idle_samples[lane]) begin
        fail($sformatf("lane %0d: request line read %b at %0d of %0d idle samples", lane, REQUEST_START[lane],
                       request_seen[lane], idle_samples[lane]));
      end
    end

    // The port's own assertions are judged by the run's exit status, which
    // the bench cannot read, so the pass line is left to the make rule.
    $display("period %0.4f ns, N_TAIL %0d: request register from power-up %b and %b, seen by the ports at %0d and %0d idle samples, %0d and %0d accesses executed, %0d failed checks in the bench",
             period_ns, dfe_pkg::N_TAIL, REQUEST_START[0], REQUEST_START[1], request_seen[0], request_seen[1],
             executions[0], executions[1], failures);
    if (failures > 0) $display("RING IDLE RESET FAIL");
    $finish;
  end

endmodule
