// Error histogram in one 256x32 SRAM
//
// A sample names one counter, {level, bin}, of the symbol chosen by the
// SAMPLE register. Every four cycles the SRAM gets a read slot, an increment
// slot (read data arrive and are incremented with saturation), a write slot
// and a slot for ring access, so a sample and a ring access never meet on
// the port. A sweep takes every slot for 256 cycles and writes 0 to every
// counter, and samples in flight when it starts are cancelled.
module dfe_histogram
  import dfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   lane_on,
  input  logic [3:0]             sample_tile_i,
  input  logic [2*N_TILES-1:0]   mon_level_i,
  input  logic [6*N_TILES-1:0]   mon_bin_i,
  input  logic                   mon_take,
  input  logic                   hist_sweep_start,
  input  logic                   hist_req,
  input  logic                   hist_write,
  input  logic [7:0]             hist_addr,
  input  logic [31:0]            hist_wdata,
  output logic                   hist_ack,
  output logic                   hist_refused,
  output logic [31:0]            hist_rdata,
  output logic                   hist_sweeping,
  output logic [31:0]            hist_samples
);

  // slot of the next edge
  localparam logic [1:0] SLOT_READ = 2'd0;
  localparam logic [1:0] SLOT_INCREMENT = 2'd1;
  localparam logic [1:0] SLOT_WRITE = 2'd2;
  localparam logic [1:0] SLOT_RING = 2'd3;

  logic [1:0]  slot;
  logic        sweeping;
  logic [7:0]  sweep_addr;
  logic        swept;
  logic [3:0]  tile_pipe [5];
  logic [3:0]  sample_tile;
  logic        pending;
  logic [7:0]  pending_addr;
  logic        flight;
  logic [7:0]  flight_addr;
  logic [31:0] incremented;
  logic        ring_launched;
  logic        ring_refuse;
  logic        ring_read;

  logic        sweep_now;
  logic [7:0]  sweep_addr_now;
  logic [7:0]  sample_addr;
  logic        accept;
  logic        read_now;
  logic        write_now;
  logic        ring_slot;
  logic        gate_enable;
  logic        hist_clk;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  // slot plan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= SLOT_READ;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Sweep, writing counter 0 at the edge that hist_sweep_start precedes. It
  // leaves reset running, so the first sweep starts at the first edge out of
  // reset.
  assign sweep_now = sweeping | hist_sweep_start;
  assign sweep_addr_now = hist_sweep_start ? 8'd0 : sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
      swept <= 1'b0;
    end else begin
      swept <= sweep_now;
      if (sweep_now) begin
        sweep_addr <= sweep_addr_now + 8'd1;
        sweeping <= (sweep_addr_now != 8'hFF);
      end
    end
  end

  assign hist_sweeping = sweeping;

  // Tiles take mon_symbol_i with the word into R6, so the tile number goes
  // along with the word from R6 to R10 to name the same symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        tile_pipe[stage] <= '0;
      end
    end else if (lane_on) begin
      tile_pipe[0] <= sample_tile_i;
      for (int stage = 1; stage < 5; stage++) begin
        tile_pipe[stage] <= tile_pipe[stage-1];
      end
    end
  end

  assign sample_tile = tile_pipe[4];

  always_comb begin
    sample_addr = '0;
    for (int t = 0; t < N_TILES; t++) begin
      if (sample_tile == 4'(t)) begin
        sample_addr = {mon_level_i[2*t +: 2], mon_bin_i[6*t +: 6]};
      end
    end
  end

  // A sample whose word entered R10 at a sweep edge is dropped, and so is
  // one caught by a sweep that starts before it reaches the SRAM.
  assign accept = mon_take & ~swept & ~sweep_now;
  assign read_now = pending & (slot == SLOT_READ) & ~sweep_now;
  assign write_now = flight & (slot == SLOT_WRITE) & ~sweep_now;
  assign ring_slot = hist_req & (slot == SLOT_RING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      flight <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (read_now || sweep_now) begin
        pending <= 1'b0;
      end
      if (read_now) begin
        flight <= 1'b1;
      end else if (write_now || sweep_now) begin
        flight <= 1'b0;
      end
    end
  end

  // sample count, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_now) begin
      hist_samples <= '0;
    end else if (write_now) begin
      hist_samples <= hist_samples + 32'd1;
    end
  end

  // Ring access, answered one edge after its slot. The control unit drops
  // hist_req at the edge after the answer, well before the next ring slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_launched <= 1'b0;
      ring_refuse <= 1'b0;
      ring_read <= 1'b0;
      hist_ack <= 1'b0;
      hist_refused <= 1'b0;
    end else begin
      ring_launched <= ring_slot;
      ring_refuse <= sweep_now;
      ring_read <= ~hist_write;
      hist_ack <= ring_launched & ~ring_refuse;
      hist_refused <= ring_launched & ring_refuse;
    end
  end

  // address and data registers, clocked while a sample or ring access is in progress
  assign gate_enable = ~rst_n | mon_take | pending | flight | ring_launched;

  dfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    if (!rst_n) begin
      pending_addr <= '0;
      flight_addr <= '0;
      incremented <= '0;
      hist_rdata <= '0;
    end else begin
      if (accept) begin
        pending_addr <= sample_addr;
      end
      if (read_now) begin
        flight_addr <= pending_addr;
      end
      if (flight && slot == SLOT_INCREMENT) begin
        incremented <= (&ram_rdata) ? ram_rdata : ram_rdata + 32'd1;
      end
      if (ring_launched && !ring_refuse && ring_read) begin
        hist_rdata <= ram_rdata;
      end
    end
  end

  // SRAM port, the sweep taking precedence over a ring access
  assign ram_enable = sweep_now | read_now | write_now | ring_slot;
  assign ram_write = sweep_now | write_now | (ring_slot & hist_write);

  always_comb begin
    if (sweep_now) begin
      ram_addr = sweep_addr_now;
      ram_wdata = '0;
    end else if (read_now) begin
      ram_addr = pending_addr;
      ram_wdata = '0;
    end else if (write_now) begin
      ram_addr = flight_addr;
      ram_wdata = incremented;
    end else begin
      ram_addr = hist_addr;
      ram_wdata = hist_wdata;
    end
  end

  dfe_hist_ram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable),
    .write   (ram_write),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

endmodule
