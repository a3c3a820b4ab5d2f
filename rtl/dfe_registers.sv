// Register map, counters, timed commands, set selector and coefficient masters.
// A ring access arrives as a one-cycle access_valid with its fields held until
// access_done. Register accesses finish in that cycle, coefficient writes one
// cycle later (after cw_valid has gone out) and counter accesses when the
// histogram answers. A timed command is compared two cycles ahead of its
// edge, so that lane_on, word_sel and hist_sweep_start are already set up in
// the cycle before the edge at which they act.
module dfe_registers
  import dfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pin_rst_n,
  input  logic                         scan_en,

  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [9:0]                   access_address,
  input  logic [31:0]                  access_wdata,
  output logic                         access_done,
  output logic                         access_refused,
  output logic [31:0]                  access_rdata,

  output logic                         lane_on,
  output logic                         word_sel,
  output logic                         cw_valid,
  output logic                         cw_set,
  output logic [4:0]                   cw_index,
  output logic [7:0]                   cw_data,

  output logic [5:0]                   sample_index,
  output logic                         mon_take,
  output logic                         hist_sweep_start,
  output logic                         hist_req,
  output logic                         hist_write,
  output logic [7:0]                   hist_addr,
  output logic [31:0]                  hist_wdata,
  input  logic                         hist_ack,
  input  logic                         hist_refused,
  input  logic [31:0]                  hist_rdata,
  input  logic                         hist_sweeping,
  input  logic [31:0]                  hist_samples,

  output logic                         adapt_start,
  output logic                         adapt_stop,
  output logic [11:0]                  adapt_window,
  output logic [7:0]                   adapt_every,
  output logic [7:0]                   adapt_limit,
  output logic [N_COEF-1:0][7:0]       active_set,
  input  logic                         adapt_running,
  input  logic                         adapt_flip_pending,
  input  logic                         adapt_flip,
  input  logic [31:0]                  adapt_rounds,
  input  logic [N_COEF-1:0][19:0]      integrators,
  input  logic                         commit_write,
  input  logic [4:0]                   commit_index,
  input  logic [7:0]                   commit_data
);

  localparam logic [31:0] REFUSED_BUSY = 32'd1;
  localparam logic [31:0] REFUSED_ERROR = 32'd2;
  localparam logic [31:0] ID_VALUE = 32'h4446_0001 | (32'(N_TAIL) << 8);
  localparam logic [3:0] DRAIN_WORDS = 4'd10;
  localparam logic [4:0] COEF_COUNT = 5'(N_COEF);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_CYCLE = 10'h002;
  localparam logic [9:0] ADDRESS_WORDS = 10'h003;
  localparam logic [9:0] ADDRESS_CMD_TIME = 10'h004;
  localparam logic [9:0] ADDRESS_CMD = 10'h005;
  localparam logic [9:0] ADDRESS_SAMPLE = 10'h006;
  localparam logic [9:0] ADDRESS_ADAPT_WINDOW = 10'h007;
  localparam logic [9:0] ADDRESS_ADAPT_COMMIT = 10'h008;
  localparam logic [9:0] ADDRESS_ADAPT_ROUNDS = 10'h009;
  localparam logic [9:0] ADDRESS_ADAPT_STOP = 10'h00A;
  localparam logic [9:0] ADDRESS_HIST_SAMPLES = 10'h00B;

  // Command bits
  localparam int SWITCH = 0;
  localparam int HIST_CLEAR = 1;
  localparam int START = 2;
  localparam int LANE_OFF = 3;
  localparam int LANE_ON = 4;

  logic [31:0] cycle_count;
  logic [31:0] word_count;
  logic [31:0] command_time;
  logic [4:0]  command;
  logic        armed;
  logic        late;
  logic [3:0]  drain_count;
  logic        coef_done;
  logic [1:0][N_COEF-1:0][7:0] master;

  // Address decode
  logic [4:0] coef_index;
  logic       is_set;
  logic       is_integ;
  logic       is_hist;
  logic       write_access;

  assign coef_index = access_address[4:0];
  assign is_set = (access_address[9:6] == 4'b0001) && (coef_index < COEF_COUNT);
  assign is_integ = (access_address[9:5] == 5'b00100) && (coef_index < COEF_COUNT);
  assign is_hist = access_address[9:8] == 2'b10;
  assign write_access = access_valid && access_write;

  // Ownership of the sets
  logic switch_armed;
  logic sets_locked;
  logic adapt_busy;
  logic draining;

  assign switch_armed = armed && command[SWITCH];
  assign sets_locked = switch_armed || (drain_count != 4'd0) || adapt_flip_pending;
  assign adapt_busy = adapt_running || adapt_flip_pending;
  assign draining = switch_armed || (drain_count != 4'd0) || (adapt_flip_pending && !adapt_running);

  // Coefficient write check
  logic coef_value_low;
  logic coef_refused;
  logic ring_coef_write;

  assign coef_value_low = (coef_index == 5'd0) && (access_wdata[7] || access_wdata[7:0] == 8'd0);
  assign coef_refused = (access_address[5] == word_sel) || sets_locked || adapt_busy || coef_value_low;
  assign ring_coef_write = write_access && is_set && !coef_refused;

  // Command check
  logic [4:0] command_field;
  logic       command_one_hot;
  logic       command_refused;

  assign command_field = access_wdata[4:0];
  assign command_one_hot = (command_field != 5'd0) && ((command_field & (command_field - 5'd1)) == 5'd0);
  assign command_refused = armed
                        || !command_one_hot
                        || (command_field[SWITCH] && adapt_busy)
                        || (command_field[START] && (adapt_busy || sets_locked));

  // Write check
  logic write_ok;

  always_comb begin
    write_ok = 1'b0;
    case (access_address)
      ADDRESS_CMD_TIME:     write_ok = !armed;
      ADDRESS_CMD:          write_ok = !command_refused;
      ADDRESS_SAMPLE:       write_ok = access_wdata[5:0] < 6'd48;
      ADDRESS_ADAPT_WINDOW: write_ok = !adapt_busy && (access_wdata[11:0] != 12'd0);
      ADDRESS_ADAPT_COMMIT: write_ok = !adapt_busy;
      ADDRESS_ADAPT_STOP:   write_ok = 1'b1;
      default:              write_ok = is_set && !coef_refused;
    endcase
  end

  // Read mux
  logic [31:0] read_value;
  logic        read_ok;

  always_comb begin
    read_value = '0;
    read_ok = 1'b1;
    case (access_address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_STATUS:       read_value = {25'd0, lane_on, hist_sweeping, adapt_running, late, armed, draining, word_sel};
      ADDRESS_CYCLE:        read_value = cycle_count;
      ADDRESS_WORDS:        read_value = word_count;
      ADDRESS_CMD_TIME:     read_value = command_time;
      ADDRESS_CMD:          read_value = {27'd0, armed ? command : 5'd0};
      ADDRESS_SAMPLE:       read_value = {26'd0, sample_index};
      ADDRESS_ADAPT_WINDOW: read_value = {20'd0, adapt_window};
      ADDRESS_ADAPT_COMMIT: read_value = {8'd0, adapt_limit, 8'd0, adapt_every};
      ADDRESS_ADAPT_ROUNDS: read_value = adapt_rounds;
      ADDRESS_HIST_SAMPLES: read_value = hist_samples;
      default: begin
        read_ok = is_set || is_integ;
        for (int i = 0; i < N_COEF; i++) begin
          if (coef_index == 5'(i)) begin
            if (is_set) begin
              read_value = {{24{master[access_address[5]][i][7]}}, master[access_address[5]][i]};
            end else begin
              read_value = {{12{integrators[i][19]}}, integrators[i]};
            end
          end
        end
      end
    endcase
  end

  // Response
  logic hist_answer;

  assign hist_answer = hist_req && (hist_ack || hist_refused);

  always_comb begin
    access_done = 1'b0;
    access_refused = 1'b0;
    access_rdata = '0;
    if (hist_answer) begin
      access_done = 1'b1;
      access_refused = hist_refused;
      if (hist_refused) begin
        access_rdata = REFUSED_BUSY;
      end else if (hist_write) begin
        access_rdata = hist_wdata;
      end else begin
        access_rdata = hist_rdata;
      end
    end else if (coef_done) begin
      access_done = 1'b1;
      access_rdata = access_wdata;
    end else if (access_valid && !is_hist && !ring_coef_write) begin
      access_done = 1'b1;
      if (access_write) begin
        access_refused = !write_ok;
        access_rdata = write_ok ? access_wdata : REFUSED_ERROR;
      end else begin
        access_refused = !read_ok;
        access_rdata = read_ok ? read_value : REFUSED_ERROR;
      end
    end
  end

  // Timed command
  // The compare looks two cycles ahead. A command due now sets its outputs
  // at the next edge, E(C-1), and they act at E(C).
  logic [32:0] lead_cycle;
  logic        due;
  logic        on_time;
  logic        arm;

  assign lead_cycle = {1'b0, cycle_count} + 33'd2;
  assign due = armed && (lead_cycle >= {1'b0, command_time});
  assign on_time = lead_cycle == {1'b0, command_time};
  assign arm = write_access && (access_address == ADDRESS_CMD) && !command_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      command <= '0;
      late <= 1'b0;
    end else if (due) begin
      armed <= 1'b0;
      if (!on_time) begin
        late <= 1'b1;
      end
    end else if (arm) begin
      armed <= 1'b1;
      command <= command_field;
    end
  end

  // Lane and set selector
  logic flip;

  assign flip = (due && command[SWITCH]) || adapt_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_on <= 1'b1;
      word_sel <= 1'b0;
      drain_count <= '0;
      hist_sweep_start <= 1'b0;
      adapt_start <= 1'b0;
    end else begin
      if (due && command[LANE_OFF]) begin
        lane_on <= 1'b0;
      end else if (due && command[LANE_ON]) begin
        lane_on <= 1'b1;
      end

      if (flip) begin
        word_sel <= ~word_sel;
        drain_count <= DRAIN_WORDS;
      end else if (lane_on && drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end

      hist_sweep_start <= due && command[HIST_CLEAR];
      adapt_start <= due && command[START];
    end
  end

  // Counters
  // CYCLE resets to all ones, so it reads 0 after E(0), the first edge out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '1;
      word_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (lane_on) begin
        word_count <= word_count + 32'd1;
      end
    end
  end

  // Plain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_time <= '0;
      sample_index <= '0;
      adapt_window <= 12'd256;
      adapt_every <= '0;
      adapt_limit <= '0;
    end else if (write_access && write_ok) begin
      case (access_address)
        ADDRESS_CMD_TIME:     command_time <= access_wdata;
        ADDRESS_SAMPLE:       sample_index <= access_wdata[5:0];
        ADDRESS_ADAPT_WINDOW: adapt_window <= access_wdata[11:0];
        ADDRESS_ADAPT_COMMIT: begin
          adapt_every <= access_wdata[7:0];
          adapt_limit <= access_wdata[23:16];
        end
        default: ;
      endcase
    end
  end

  assign adapt_stop = write_access && (access_address == ADDRESS_ADAPT_STOP);

  // Histogram sample flags
  // One flag per word in R1 to R9, advanced only when the lane takes a word.
  logic [8:0] sample_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_flags <= '0;
      mon_take <= 1'b0;
    end else begin
      if (lane_on) begin
        sample_flags <= {sample_flags[7:0], word_count[1:0] == 2'd0};
      end
      mon_take <= lane_on && sample_flags[8];
    end
  end

  // Counter access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_req <= 1'b0;
      hist_write <= 1'b0;
      hist_addr <= '0;
      hist_wdata <= '0;
    end else if (access_valid && is_hist) begin
      hist_req <= 1'b1;
      hist_write <= access_write;
      hist_addr <= access_address[7:0];
      hist_wdata <= access_wdata;
    end else if (hist_answer) begin
      hist_req <= 1'b0;
    end
  end

  // Coefficient broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_set <= 1'b0;
      cw_index <= '0;
      cw_data <= '0;
      coef_done <= 1'b0;
    end else begin
      coef_done <= ring_coef_write;
      if (ring_coef_write) begin
        cw_valid <= 1'b1;
        cw_set <= access_address[5];
        cw_index <= coef_index;
        cw_data <= access_wdata[7:0];
      end else if (commit_write) begin
        cw_valid <= 1'b1;
        cw_set <= ~word_sel;
        cw_index <= commit_index;
        cw_data <= commit_data;
      end else begin
        cw_valid <= 1'b0;
      end
    end
  end

  // Coefficient masters, one clock gate each
  logic [7:0] master_wdata;

  assign master_wdata = commit_write ? commit_data : access_wdata[7:0];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar i = 0; i < N_COEF; i++) begin : g_coef
      logic       ring_here;
      logic       commit_here;
      logic       master_clk;
      logic [7:0] coefficient;

      assign ring_here = ring_coef_write && (access_address[5] == 1'(set)) && (coef_index == 5'(i));
      assign commit_here = commit_write && (word_sel != 1'(set)) && (commit_index == 5'(i));

      dfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || ring_here || commit_here),
        .test_enable (scan_en),
        .gated_clk   (master_clk)
      );

      always_ff @(posedge master_clk) begin
        if (!rst_n) begin
          coefficient <= (i == 0) ? RESET_LEVEL_UNIT : 8'sd0;
        end else begin
          coefficient <= master_wdata;
        end
      end

      assign master[set][i] = coefficient;
    end
  end

  assign active_set = word_sel ? master[1] : master[0];

  // Adaptation and the ring never write a set in the same cycle
  one_writer: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    !(ring_coef_write && commit_write)
  );

  // A commit writes the inactive set while nothing else can flip it
  commit_while_steady: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    commit_write |-> !flip && !switch_armed && (drain_count == 4'd0)
  );

endmodule
