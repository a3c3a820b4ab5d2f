// Ring accesses at every cycle around the edge at which a timed command acts
module dfe_lane_armed_edge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOLS = 48;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RING_START = 2.37;

  // ring_o is read this long after each ring_clk edge, and ring_i driven then
  localparam realtime SAMPLE_DELAY = 0.5;

  // Offsets d of the probed access: it executes in the cycle after E(C+d)
  localparam int FIRST_OFFSET = -9;
  localparam int LAST_OFFSET = 1;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;

  // The probe goes out this many ring slots after a trial starts, which puts
  // C about 100 cycles after the arming write's answer.
  localparam int PROBE_SLOTS = 32;

  // Bounds
  localparam int ATTEMPTS = 3;
  localparam int ANSWER_SLOTS = 32;
  localparam int BUSY_LIMIT = 32;
  localparam int IDLE_POLLS = 40;
  localparam int REPORTED_FAILURES = 20;

  // Ring flits
  localparam logic [1:0] READ = 2'b00;
  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] OK = 2'b10;
  localparam logic [1:0] REFUSED = 2'b11;
  localparam logic [31:0] BUSY = 32'd1;
  localparam logic [31:0] ERROR = 32'd2;

  // Registers
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] CMD_TIME = 10'h004;
  localparam logic [9:0] CMD = 10'h005;
  localparam logic [9:0] ADAPT_COMMIT = 10'h008;
  localparam logic [9:0] ADAPT_STOP = 10'h00A;
  localparam logic [9:0] SET_A_C1 = 10'h041;
  localparam logic [9:0] SET_B_C1 = 10'h061;

  // STATUS bits
  localparam int SEL = 0;
  localparam int DRAINING = 1;
  localparam int ARMED = 2;
  localparam int LATE = 3;
  localparam int ADAPTING = 4;
  localparam int SWEEPING = 5;
  localparam int LANE_ON = 6;

  // Armed commands and probes
  typedef enum int {ARM_ADAPT_START, ARM_HIST_CLEAR, ARM_SWITCH} armed_t;
  typedef enum int {PROBE_SWITCH, PROBE_CMD_TIME, PROBE_STATUS, PROBE_CMD} probe_t;
  localparam int COMMANDS = 3;
  localparam int PROBES = 4;
  localparam logic [31:0] COMMAND_CODE [COMMANDS] = '{32'h04, 32'h02, 32'h01};
  localparam string COMMAND_NAME [COMMANDS] = '{"adapt_start", "hist_clear", "switch"};
  localparam string PROBE_NAME [PROBES] = '{"switch write", "CMD_TIME write", "STATUS read", "CMD read"};

  realtime                period_ns = 0.9033;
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
  // Both edges are placed from time 0 so that rounding to the picosecond does
  // not add up, and the bench can tell ahead which clk cycle a ring edge
  // falls in.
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
    forever begin
      wait_until(RING_START + edge_count * RING_PERIOD);
      ring_clk = 1'b1;
      wait_until(RING_START + (edge_count + 0.5) * RING_PERIOD);
      ring_clk = 1'b0;
      edge_count++;
    end
  endtask

  // clk cycles
  // clk_rises counts rising edges. Once CYCLE runs, cycle_base maps that
  // count onto it, so cycle_at() gives the CYCLE value of any moment.
  longint clk_rises = 0;
  longint cycle_base = 0;
  bit     cycle_known = 1'b0;

  always @(posedge clk) clk_rises++;

  function automatic longint cycle_at(realtime moment);
    return longint'($floor(moment / period_ns + 0.5)) - cycle_base;
  endfunction

  // Executed accesses
  // The register block's access strobe only tells the bench in which cycle
  // each ring access executed. Every verdict is taken from ring_o.
  typedef struct {
    longint     cycle;
    logic       write;
    logic [9:0] address;
  } execution_t;

  execution_t executions[$];

  always @(negedge clk) begin
    if (rst_n === 1'b1 && dut.u_control.u_registers.rst_n === 1'b1) begin
      if (!cycle_known) begin
        cycle_base = clk_rises - longint'(signed'(dut.u_control.u_registers.cycle_count));
        cycle_known = 1'b1;
      end
      if (dut.u_control.u_registers.access_valid === 1'b1) begin
        executions.push_back('{longint'(dut.u_control.u_registers.cycle_count),
                               dut.u_control.u_registers.access_write,
                               dut.u_control.u_registers.access_address});
      end
    end
  end

  // Failures
  int    failures = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= REPORTED_FAILURES) $error("%s", reason);
  endfunction

  // Ring host
  // One access at a time, retried while the node answers busy. An access
  // can be placed in the slot that the ring_clk edge at send_at samples.
  typedef struct {
    logic [1:0]  kind;
    logic [31:0] data;
    longint      cycle;
    realtime     take_time;
    int          busy;
  } answer_t;

  int      latency = 3;
  int      latency_min = 1000;
  int      latency_max = 0;
  longint  accesses = 0;

  task automatic next_slot();
    @(posedge ring_clk);
    #(SAMPLE_DELAY);
  endtask

  task automatic access(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data,
                        input realtime send_at, output answer_t answer);
    logic [47:0] flit;
    int          executed_before;
    int          waited;
    bit          taken;

    flit = {1'b1, kind, 3'd0, address, data};
    answer = '{kind: 2'b00, data: '0, cycle: -1, take_time: 0.0, busy: 0};

    // Slot before send_at, or the next one
    next_slot();
    while ($realtime - SAMPLE_DELAY + RING_PERIOD < send_at - RING_PERIOD / 2) next_slot();

    // Request, retried while busy
    executed_before = executions.size();
    taken = 1'b0;
    while (!taken) begin
      ring_i = flit;
      next_slot();
      ring_i = '0;
      if (ring_o === 48'd0) begin
        taken = 1'b1;
        answer.take_time = $realtime - SAMPLE_DELAY;
      end else if (ring_o[47:45] === {1'b1, REFUSED} && ring_o[41:32] === address && ring_o[31:0] === BUSY) begin
        answer.busy++;
        if (answer.busy > BUSY_LIMIT) begin
          fail($sformatf("node busy for %0d requests in a row at %0.3f ns", answer.busy, $realtime));
          answer.kind = REFUSED;
          answer.data = BUSY;
          return;
        end
      end else begin
        answer.kind = ring_o[46:45];
        answer.data = ring_o[31:0];
        fail($sformatf("answer %h in the request's own slot at %0.3f ns", ring_o, $realtime));
        return;
      end
    end

    // Response in a later empty slot
    waited = 0;
    do begin
      next_slot();
      waited++;
    end while (ring_o === 48'd0 && waited < ANSWER_SLOTS);
    if (ring_o[47] !== 1'b1 || ring_o[46] !== 1'b1 || ring_o[44:32] !== {3'd0, address}) begin
      fail($sformatf("no response to %h taken at %0.3f ns: ring_o %h", flit, answer.take_time, ring_o));
      answer.kind = REFUSED;
      answer.data = ERROR;
      return;
    end
    answer.kind = ring_o[46:45];
    answer.data = ring_o[31:0];

    // Where it executed
    accesses++;
    if (executions.size() != executed_before + 1) begin
      fail($sformatf("%0d executions for one access to %h", executions.size() - executed_before, address));
    end else if (executions[$].address !== address || executions[$].write !== kind[0]) begin
      fail($sformatf("access to %h executed as %h", address, executions[$].address));
    end else begin
      answer.cycle = executions[$].cycle;
      latency = int'(answer.cycle - cycle_at(answer.take_time));
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
  endtask

  // Accesses whose answer is fixed
  task automatic expect_ok(logic [1:0] kind, logic [9:0] address, logic [31:0] data, output logic [31:0] read_data);
    answer_t answer;
    access(kind, address, data, 0.0, answer);
    read_data = answer.data;
    if (answer.kind !== OK) begin
      fail($sformatf("%s of %h at %0.3f ns refused with %0d", kind == READ ? "read" : "write", address, $realtime, answer.data));
    end
  endtask

  // Trials
  int    hits[COMMANDS][PROBES][OFFSETS];
  int    trials = 0;
  int    first_hits = 0;
  int    skipped = 0;
  logic  selected = 1'b0;

  function automatic string probe_label(int command, int probe, longint offset);
    return $sformatf("%s armed, %s at E(C%s%0d)", COMMAND_NAME[command], PROBE_NAME[probe],
                     offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // The lane idle: nothing armed, draining, adapting or sweeping
  task automatic wait_idle(output logic [31:0] status);
    int polls = 0;
    do begin
      expect_ok(READ, STATUS, '0, status);
      polls++;
    end while ((status & ((1 << DRAINING) | (1 << ARMED) | (1 << ADAPTING) | (1 << SWEEPING))) != 0 && polls < IDLE_POLLS);
    if (polls >= IDLE_POLLS) fail($sformatf("lane not idle at %0.3f ns: STATUS %h", $realtime, status));
  endtask


  // Expected answer to a probe that executes in the cycle after E(C+offset)
  // The selector flips at E(C-1) for the word taken at E(C), and adaptation
  // and the sweep start at E(C).
  function automatic string judge(int command, int probe, longint offset, answer_t answer, logic selected_before);
    bit          armed = offset < 0;
    bit          adapting = command == ARM_ADAPT_START && offset >= 0;
    logic [31:0] status;
    logic [31:0] code;

    if (answer.kind === REFUSED && answer.data === BUSY) return "answered busy";

    case (probe)
      PROBE_SWITCH, PROBE_CMD_TIME: begin
        if (armed || (probe == PROBE_SWITCH && adapting)) begin
          if (answer.kind !== REFUSED || answer.data !== ERROR) begin
            return $sformatf("answered %s, expected error", answer.kind === OK ? "ok" : $sformatf("%b %h", answer.kind, answer.data));
          end
        end else if (answer.kind !== OK) begin
          return $sformatf("refused with %0d, expected ok", answer.data);
        end
      end

      PROBE_STATUS: begin
        status = '0;
        status[SEL] = (command == ARM_SWITCH && offset >= -1) ? ~selected_before : selected_before;
        status[DRAINING] = command == ARM_SWITCH;
        status[ARMED] = armed;
        status[ADAPTING] = adapting;
        status[SWEEPING] = command == ARM_HIST_CLEAR && offset >= 0;
        status[LANE_ON] = 1'b1;
        if (answer.kind !== OK) return $sformatf("refused with %0d", answer.data);
        if ((answer.data & ~(32'd1 << LATE)) !== status) begin
          return $sformatf("STATUS %h, expected %h with late aside", answer.data, status);
        end
      end

      PROBE_CMD: begin
        code = armed ? COMMAND_CODE[command] : 32'd0;
        if (answer.kind !== OK) return $sformatf("refused with %0d", answer.data);
        if (answer.data !== code) return $sformatf("CMD %h, expected %h", answer.data, code);
      end

      default: ;
    endcase
    return "";
  endfunction

  // One trial
  // C is chosen so that the probe, sent in a slot planned ahead, should
  // execute at offset target. Where it really executed decides the point it
  // covers and the answer expected.
  longint lead_min = 1 << 30;

  task automatic run_trial(int command, int probe, int target);
    answer_t     answer;
    realtime     probe_edge;
    longint      command_time;
    longint      offset;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] probe_time;
    logic        selected_before;
    string       verdict;

    wait_idle(status);
    selected_before = status[SEL];
    offset = target;
    trials++;

    // Arm
    probe_edge = $realtime - SAMPLE_DELAY + PROBE_SLOTS * RING_PERIOD;
    command_time = cycle_at(probe_edge) + latency - target;
    probe_time = 32'(command_time + 1000);
    expect_ok(WRITE, CMD_TIME, 32'(command_time), value);
    access(WRITE, CMD, COMMAND_CODE[command], 0.0, answer);
    if (answer.kind !== OK || answer.cycle < 0) begin
      fail($sformatf("%s not armed: answer %b %h", COMMAND_NAME[command], answer.kind, answer.data));
      return;
    end
    if (command_time - answer.cycle < lead_min) lead_min = command_time - answer.cycle;

    // Probe
    case (probe)
      PROBE_SWITCH:   access(WRITE, CMD, 32'h01, probe_edge, answer);
      PROBE_CMD_TIME: access(WRITE, CMD_TIME, probe_time, probe_edge, answer);
      PROBE_STATUS:   access(READ, STATUS, '0, probe_edge, answer);
      default:        access(READ, CMD, '0, probe_edge, answer);
    endcase
    if (answer.cycle < 0) begin
      skipped++;
    end else begin
      offset = answer.cycle - command_time;
      if (offset == target) first_hits++;
      if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET) begin
        hits[command][probe][offset - FIRST_OFFSET]++;
        verdict = judge(command, probe, offset, answer, selected_before);
        if (verdict != "") fail($sformatf("%s: %s", probe_label(command, probe, offset), verdict));
      end else begin
        skipped++;
      end
    end

    // Past the command, then its state
    while (cycle_at($realtime) < command_time + 4) next_slot();
    if (command == ARM_SWITCH) selected = ~selected;
    if (probe == PROBE_SWITCH && answer.kind === OK) selected = ~selected;
    if (command == ARM_ADAPT_START) expect_ok(WRITE, ADAPT_STOP, '0, value);

    expect_ok(READ, CMD_TIME, '0, value);
    if (probe == PROBE_CMD_TIME && answer.kind === OK) begin
      if (value !== probe_time) fail($sformatf("%s: CMD_TIME %0d after an accepted write of %0d", probe_label(command, probe, offset), value, probe_time));
    end else if (value !== 32'(command_time)) begin
      fail($sformatf("%s: CMD_TIME %0d, expected %0d", probe_label(command, probe, offset), value, command_time));
    end

    wait_idle(status);
    if (status[SEL] !== selected) begin
      fail($sformatf("%s: selector %b after the trial, expected %b", probe_label(command, probe, offset), status[SEL], selected));
      selected = status[SEL];
    end
  endtask

  initial begin
    realtime     release_time;
    logic [31:0] value;
    int          points;
    int          missed;

    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      run_clk();
      run_ring_clk();
    join_none

    // Ring reset with ring_clk running, then the clk reset
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_time = $realtime;
    wait_until(release_time + 60 * period_ns + 3 * RING_PERIOD);

    // Lane and sets
    expect_ok(READ, ID, '0, value);
    if (value[31:8] !== {16'h4446, 8'(dfe_pkg::N_TAIL)}) fail($sformatf("ID %h for N_TAIL %0d", value, dfe_pkg::N_TAIL));
    expect_ok(WRITE, ADAPT_COMMIT, '0, value);
    expect_ok(WRITE, SET_B_C1, 32'd5, value);
    expect_ok(READ, SET_B_C1, '0, value);
    if (value !== 32'd5) fail($sformatf("SET_B c1 reads %h after a write of 5", value));
    expect_ok(READ, SET_A_C1, '0, value);
    if (value !== 32'd0) fail($sformatf("SET_A c1 reads %h, expected 0", value));

    // Every command, probe and offset
    for (int command = 0; command < COMMANDS; command++) begin
      for (int probe = 0; probe < PROBES; probe++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          for (int attempt = 0; attempt < ATTEMPTS && hits[command][probe][offset - FIRST_OFFSET] == 0; attempt++) begin
            run_trial(command, probe, offset);
          end
        end
      end
    end

    // Coverage
    points = 0;
    missed = 0;
    for (int command = 0; command < COMMANDS; command++) begin
      for (int probe = 0; probe < PROBES; probe++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          points++;
          if (hits[command][probe][offset - FIRST_OFFSET] == 0) begin
            missed++;
            $error("not hit: %s", probe_label(command, probe, offset));
          end
        end
      end
    end

    $display("period %0.4f ns, N_TAIL %0d: %0d trials, %0d on target, %0d off the range, %0d of %0d points hit, %0d accesses, latency %0d to %0d cycles, C at least %0d cycles after arming, %0d failed checks",
             period_ns, dfe_pkg::N_TAIL, trials, first_hits, skipped, points - missed, points, accesses,
             latency_min, latency_max, lead_min, failures);
    if (failures > 0 || missed > 0) begin
      $display("ARMED EDGE FAIL");
    end else begin
      $display("ARMED EDGE PASS");
    end
    $finish;
  end

endmodule
