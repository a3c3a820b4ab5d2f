// Control unit of the lane.
// The ring node runs on ring_clk and hands each request for this lane across
// to the clk side by a four-phase handshake. On clk the register block
// executes it and drives the lane controls, the coefficient broadcast and the
// histogram access, and the adaptation engine runs the correlation rounds.
// The clk reset is registered once here, as in every tile, so that the unit
// and the tiles leave reset at the same edge.
module dfe_control
  import dfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // The lane's reset pin, read only by assertions: registers start unknown,
  // so the checks stay off until reset has reached the unit
  input  logic                   pin_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,

  input  logic [47:0]            ring_i,
  output logic [47:0]            ring_o,

  output logic                   lane_on,
  output logic                   word_sel,

  output logic                   cw_valid,
  output logic                   cw_set,
  output logic [4:0]             cw_index,
  output logic [7:0]             cw_data,

  output logic                   cc_clear,
  output logic                   cc_count,
  output logic [4:0]             cc_index,
  input  logic [16*N_TILES-1:0]  cc_data,

  output logic [5:0]             sample_index,
  output logic                   mon_take,
  output logic                   hist_sweep_start,
  output logic                   hist_req,
  output logic                   hist_write,
  output logic [7:0]             hist_addr,
  output logic [31:0]            hist_wdata,
  input  logic                   hist_ack,
  input  logic                   hist_refused,
  input  logic [31:0]            hist_rdata,
  input  logic                   hist_sweeping,
  input  logic [31:0]            hist_samples
);

  // Local reset
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Ring crossing
  logic        cross_req;
  logic        cross_write;
  logic [9:0]  cross_address;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_refused;
  logic [31:0] cross_rdata;

  dfe_ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rst_n         (rst_n),
    .ring_i        (ring_i),
    .ring_o        (ring_o),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_address (cross_address),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_refused (cross_refused),
    .cross_rdata   (cross_rdata)
  );

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_refused;
  logic [31:0] access_rdata;

  dfe_ring_port u_port (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .pin_rst_n     (pin_rst_n),
    .ring_rst_n     (ring_rst_n),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_address  (cross_address),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_refused  (cross_refused),
    .cross_rdata    (cross_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_refused (access_refused),
    .access_rdata   (access_rdata)
  );

  // Registers and adaptation
  logic                    adapt_start;
  logic                    adapt_stop;
  logic [11:0]             adapt_window;
  logic [7:0]              adapt_every;
  logic [7:0]              adapt_limit;
  logic [N_COEF-1:0][7:0]  active_set;
  logic                    adapt_running;
  logic                    adapt_flip_pending;
  logic                    adapt_flip;
  logic [31:0]             adapt_rounds;
  logic [N_COEF-1:0][19:0] integrators;
  logic                    commit_write;
  logic [4:0]              commit_index;
  logic [7:0]              commit_data;

  dfe_registers u_registers (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .pin_rst_n         (pin_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_refused     (access_refused),
    .access_rdata       (access_rdata),
    .lane_on            (lane_on),
    .word_sel           (word_sel),
    .cw_valid           (cw_valid),
    .cw_set             (cw_set),
    .cw_index           (cw_index),
    .cw_data            (cw_data),
    .sample_index       (sample_index),
    .mon_take           (mon_take),
    .hist_sweep_start   (hist_sweep_start),
    .hist_req           (hist_req),
    .hist_write         (hist_write),
    .hist_addr          (hist_addr),
    .hist_wdata         (hist_wdata),
    .hist_ack           (hist_ack),
    .hist_refused       (hist_refused),
    .hist_rdata         (hist_rdata),
    .hist_sweeping      (hist_sweeping),
    .hist_samples       (hist_samples),
    .adapt_start        (adapt_start),
    .adapt_stop         (adapt_stop),
    .adapt_window       (adapt_window),
    .adapt_every        (adapt_every),
    .adapt_limit        (adapt_limit),
    .active_set         (active_set),
    .adapt_running      (adapt_running),
    .adapt_flip_pending (adapt_flip_pending),
    .adapt_flip         (adapt_flip),
    .adapt_rounds       (adapt_rounds),
    .integrators        (integrators),
    .commit_write       (commit_write),
    .commit_index       (commit_index),
    .commit_data        (commit_data)
  );

  dfe_adapt u_adapt (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .pin_rst_n   (pin_rst_n),
    .scan_en      (scan_en),
    .lane_on      (lane_on),
    .start        (adapt_start),
    .stop         (adapt_stop),
    .window       (adapt_window),
    .every        (adapt_every),
    .limit        (adapt_limit),
    .active_set   (active_set),
    .cc_clear     (cc_clear),
    .cc_count     (cc_count),
    .cc_index     (cc_index),
    .cc_data      (cc_data),
    .running      (adapt_running),
    .flip_pending (adapt_flip_pending),
    .flip         (adapt_flip),
    .rounds       (adapt_rounds),
    .integrators  (integrators),
    .commit_write (commit_write),
    .commit_index (commit_index),
    .commit_data  (commit_data)
  );

endmodule
