// Register ring node, ring_clk side.
// Each ring_clk cycle the node forwards, takes or answers the flit on ring_i
// and registers the result on ring_o. A taken request is held on the
// crossing lines while cross_req is high, and its response is slotted into
// the next empty slot once the clk side has acknowledged it. The node stays
// busy until that response has left and the synchronized acknowledge is low.
module dfe_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic [47:0] ring_i,
  output logic [47:0] ring_o,
  output logic        cross_req,
  output logic        cross_write,
  output logic [9:0]  cross_address,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_refused,
  input  logic [31:0] cross_rdata
);

  localparam logic [31:0] REFUSED_BUSY = 32'd1;
  localparam logic [31:0] REFUSED_ERROR = 32'd2;

  // Crossing status
  // Both synchronizers reset to 1. The acknowledge then reads high after a
  // ring reset, so the node answers busy until the clk side has dropped it.
  // The lane reads out of reset meanwhile, so that answer is busy, not error.
  logic lane_ready;
  logic ack_seen;

  dfe_sync2 #(.RESET_VALUE(1'b1)) u_lane_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (lane_ready)
  );

  dfe_sync2 #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  // Incoming flit
  logic       in_valid;
  logic       in_request;
  logic [2:0] in_hop;
  logic [9:0] in_address;
  logic       own_request;

  assign in_valid = ring_i[47];
  assign in_request = in_valid & ~ring_i[46];
  assign in_hop = ring_i[44:42];
  assign in_address = ring_i[41:32];
  assign own_request = in_request & (in_hop == 3'd0);

  // Node state
  logic        response_waiting;
  logic        response_refused;
  logic [31:0] response_data;
  logic        busy;
  logic        take;

  assign busy = cross_req | response_waiting | ack_seen;
  assign take = own_request & lane_ready & ~busy;

  // Output slot
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_o <= '0;
    end else if (in_request && in_hop != 3'd0) begin
      ring_o <= {ring_i[47:45], in_hop - 3'd1, ring_i[41:0]};
    end else if (own_request && !lane_ready) begin
      ring_o <= {3'b111, 3'd0, in_address, REFUSED_ERROR};
    end else if (own_request && busy) begin
      ring_o <= {3'b111, 3'd0, in_address, REFUSED_BUSY};
    end else if (in_valid && !own_request) begin
      ring_o <= ring_i;
    end else if (!in_valid && response_waiting) begin
      ring_o <= {2'b11, response_refused, 3'd0, cross_address, response_data};
    end else begin
      ring_o <= '0;
    end
  end

  // Handshake and response
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cross_req <= 1'b0;
      response_waiting <= 1'b0;
      response_refused <= 1'b0;
      response_data <= '0;
    end else begin
      if (take) begin
        cross_req <= 1'b1;
      end else if (cross_req && ack_seen) begin
        cross_req <= 1'b0;
        response_waiting <= 1'b1;
        response_refused <= cross_refused;
        response_data <= cross_rdata;
      end else if (cross_req && !lane_ready) begin
        cross_req <= 1'b0;
        response_waiting <= 1'b1;
        response_refused <= 1'b1;
        response_data <= REFUSED_ERROR;
      end

      if (!in_valid && response_waiting) begin
        response_waiting <= 1'b0;
      end
    end
  end

  // Held request
  // These registers have no reset on purpose. The clk side may still be
  // capturing them when a ring reset lands, and they only change on a take.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      cross_write <= ring_i[45];
      cross_address <= in_address;
      cross_wdata <= ring_i[31:0];
    end
  end

  // Held fields stay still while the request is up
  held_while_requested: assert property (
    @(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    cross_req |=> (!cross_req || $stable({cross_write, cross_address, cross_wdata}))
  );

endmodule
