// One receive lane: twelve equalizer tiles and the units of the top
module dfe_lane
  import dfe_pkg::*;
(
  input  logic                   clk,
  // The control unit's assertions also read the pin, which is not logic.
  // verilator lint_off SYNCASYNCNET
  input  logic                   rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [8*SYMBOLS-1:0]   eq_i,
  output logic [2*SYMBOLS-1:0]   dec_o,
  output logic [SYMBOLS-1:0]     err_o,
  input  logic [7*SYMBOLS-1:0]   raw_i,
  output logic [7*SYMBOLS-1:0]   raw_o,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [47:0]            ring_i,
  output logic [47:0]            ring_o,
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  localparam int TD_WIDTH = 2 * (N_TAIL + 1);
  localparam int STAGED = 4 * REACH;

  // unit resets from the tree
  localparam int UNIT_DATAPATH = 0;
  localparam int UNIT_HISTOGRAM = 1;
  localparam int UNIT_RAW = 2;

  logic                     sync_rst_n;
  logic                     ring_sync_rst_n;
  logic [N_TILES:0]         leaf_rst_n;
  logic [2:0]               unit_rst_n;

  logic                     lane_on;
  logic                     word_sel;
  logic                     cw_valid;
  logic                     cw_set;
  logic [4:0]               cw_index;
  logic [7:0]               cw_data;
  logic                     cc_clear;
  logic                     cc_count;
  logic [4:0]               cc_index;
  logic [16*N_TILES-1:0]    cc_data;
  logic [5:0]               sample_index;
  logic                     mon_take;
  logic                     hist_sweep_start;
  logic                     hist_req;
  logic                     hist_write;
  logic [7:0]               hist_addr;
  logic [31:0]              hist_wdata;
  logic                     hist_ack;
  logic                     hist_refused;
  logic [31:0]              hist_rdata;
  logic                     hist_sweeping;
  logic [31:0]              hist_samples;

  logic                     datapath_clk;
  logic [15:0]              ov_prev;
  logic [8*REACH-1:0]       td_prev;
  logic [8*N_TILES-1:0]     td_o;
  logic [8*N_TILES-1:0]     map_o;
  logic [2*N_TILES-1:0]     hyp;
  logic [2*N_TILES-1:0]     mon_level;
  logic [6*N_TILES-1:0]     mon_bin;

  // Tentative decisions from symbol -STAGED of the previous word up to
  // symbol 43, with t(s) at [2(s+STAGED)+1 : 2(s+STAGED)]. Where 4 REACH is
  // more than N_TAIL + 1 the oldest staged decisions are out of every tile's
  // reach and are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*(STAGED+SYMBOLS-4)-1:0] td_all;
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  dfe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  dfe_reset_tree #(
    .LEAVES (N_TILES + 1),
    .UNITS  (3)
  ) u_reset_tree (
    .clk        (clk),
    .sync_rst_n (sync_rst_n),
    .leaf_rst_n (leaf_rst_n),
    .unit_rst_n (unit_rst_n)
  );

  dfe_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  // control unit and ring node
  dfe_control u_control (
    .clk              (clk),
    .rst_n            (leaf_rst_n[N_TILES]),
    .pin_rst_n        (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .scan_en          (scan_en),
    .ring_i           (ring_i),
    .ring_o           (ring_o),
    .lane_on          (lane_on),
    .word_sel         (word_sel),
    .cw_valid         (cw_valid),
    .cw_set           (cw_set),
    .cw_index         (cw_index),
    .cw_data          (cw_data),
    .cc_clear         (cc_clear),
    .cc_count         (cc_count),
    .cc_index         (cc_index),
    .cc_data          (cc_data),
    .sample_index     (sample_index),
    .mon_take         (mon_take),
    .hist_sweep_start (hist_sweep_start),
    .hist_req         (hist_req),
    .hist_write       (hist_write),
    .hist_addr        (hist_addr),
    .hist_wdata       (hist_wdata),
    .hist_ack         (hist_ack),
    .hist_refused     (hist_refused),
    .hist_rdata       (hist_rdata),
    .hist_sweeping    (hist_sweeping),
    .hist_samples     (hist_samples)
  );

  // staging and resolver advance only with the lane on
  dfe_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (lane_on | ~unit_rst_n[UNIT_DATAPATH]),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  dfe_stage u_stage (
    .clk     (datapath_clk),
    .rst_n   (unit_rst_n[UNIT_DATAPATH]),
    .eq_last (eq_i[8*SYMBOLS-1 -: 16]),
    .td_last (td_o[8*N_TILES-1 -: 8*REACH]),
    .ov_prev (ov_prev),
    .td_prev (td_prev)
  );

  assign td_all = {td_o[8*(N_TILES-1)-1:0], td_prev};

  dfe_resolver u_resolver (
    .clk   (datapath_clk),
    .rst_n (unit_rst_n[UNIT_DATAPATH]),
    .map_i (map_o),
    .hyp_o (hyp)
  );

  // tiles
  for (genvar t = 0; t < N_TILES; t++) begin : gen_tiles
    logic [15:0]         ov;
    logic [TD_WIDTH-1:0] td_in;

    if (t == 0) begin : gen_first
      assign ov = ov_prev;
    end else begin : gen_other
      assign ov = eq_i[8*(4*t-2) +: 16];
    end

    // td_in[2j+1:2j] is t(4t-1-j)
    for (genvar j = 0; j <= N_TAIL; j++) begin : gen_td
      assign td_in[2*j +: 2] = td_all[2*(4*t-1-j+STAGED) +: 2];
    end

    dfe_tile u_tile (
      .clk          (clk),
      .rst_n        (leaf_rst_n[t]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[t]),
      .scan_out     (scan_out[t]),
      .x_i          (eq_i[32*t +: 32]),
      .ov_i         (ov),
      .sel_i        (word_sel),
      .td_i         (td_in),
      .td_o         (td_o[8*t +: 8]),
      .cw_valid_i   (cw_valid),
      .cw_set_i     (cw_set),
      .cw_index_i   (cw_index),
      .cw_data_i    (cw_data),
      .map_o        (map_o[8*t +: 8]),
      .hyp_i        (hyp[2*t +: 2]),
      .dec_o        (dec_o[8*t +: 8]),
      .err_o        (err_o[4*t +: 4]),
      .cc_clear_i   (cc_clear),
      .cc_count_i   (cc_count),
      .cc_index_i   (cc_index),
      .cc_data_o    (cc_data[16*t +: 16]),
      .mon_symbol_i (sample_index[1:0]),
      .mon_level_o  (mon_level[2*t +: 2]),
      .mon_bin_o    (mon_bin[6*t +: 6]),
      .ctl_enable_i (lane_on)
    );
  end

  // histogram
  dfe_histogram u_histogram (
    .clk              (clk),
    .rst_n            (unit_rst_n[UNIT_HISTOGRAM]),
    .scan_en          (scan_en),
    .lane_on          (lane_on),
    .sample_tile_i    (sample_index[5:2]),
    .mon_level_i      (mon_level),
    .mon_bin_i        (mon_bin),
    .mon_take         (mon_take),
    .hist_sweep_start (hist_sweep_start),
    .hist_req         (hist_req),
    .hist_write       (hist_write),
    .hist_addr        (hist_addr),
    .hist_wdata       (hist_wdata),
    .hist_ack         (hist_ack),
    .hist_refused     (hist_refused),
    .hist_rdata       (hist_rdata),
    .hist_sweeping    (hist_sweeping),
    .hist_samples     (hist_samples)
  );

  // raw-sample pass-through
  dfe_raw_pipe #(
    .WIDTH (7 * SYMBOLS)
  ) u_raw (
    .clk   (clk),
    .rst_n (unit_rst_n[UNIT_RAW]),
    .raw_i (raw_i),
    .raw_o (raw_o)
  );

  // Chains 12 to 15 run through the top's own flops and are stitched after
  // placement, so their inputs are open and their outputs 0 here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[15:12];
  assign scan_out[15:12] = '0;

endmodule
