// Register ring crossing, clk side.
// A request is captured from the ring side's held lines once its synchronized
// request line reads high, and handed to the register block as a one-cycle
// access. The response is held while cross_ack is high. A request is taken
// only after the request line has been seen low since the last one, which
// keeps a request that was up across a clk reset from running twice. A ring
// reset cancels the transaction, so the acknowledge drops and nothing is answered.
module dfe_ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        ring_rst_n,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [9:0]  cross_address,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic        cross_refused,
  output logic [31:0] cross_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_refused,
  input  logic [31:0] access_rdata
);

  // Synchronizers
  // The request synchronizer resets to 1 so that a request still up when
  // the clk domain leaves reset is never mistaken for a fresh one.
  logic req_seen;
  logic ring_ready;

  dfe_sync2 #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_seen)
  );

  dfe_sync2 #(.RESET_VALUE(1'b0)) u_ring_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_ready)
  );

  // Transaction state
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_EXECUTE,
    PORT_RESPOND
  } port_state_t;

  port_state_t state;
  logic        request_low_seen;
  logic        cancelled;
  logic        capture;

  assign capture = (state == PORT_IDLE) && req_seen && request_low_seen && ring_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      request_low_seen <= 1'b0;
      cancelled <= 1'b0;
      cross_ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= capture;

      if (!req_seen) begin
        request_low_seen <= 1'b1;
      end

      case (state)
        PORT_IDLE: begin
          if (capture) begin
            request_low_seen <= 1'b0;
            cancelled <= 1'b0;
            state <= PORT_EXECUTE;
          end
        end

        PORT_EXECUTE: begin
          if (!ring_ready) begin
            cancelled <= 1'b1;
          end
          if (access_done) begin
            if (cancelled || !ring_ready) begin
              state <= PORT_IDLE;
            end else begin
              cross_ack <= 1'b1;
              state <= PORT_RESPOND;
            end
          end
        end

        PORT_RESPOND: begin
          if (!req_seen || !ring_ready) begin
            cross_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end

        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Captured request
  // The ring side has held these lines for at least two clk cycles when
  // req_seen rises, so they are sampled directly.
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= cross_write;
      access_address <= cross_address;
      access_wdata <= cross_wdata;
    end
  end

  // Held response
  // No reset here. The ring side may sample these after a clk reset has
  // begun, and must then still see the response that went with the acknowledge.
  always_ff @(posedge clk) begin
    if (state == PORT_EXECUTE && access_done) begin
      cross_refused <= access_refused;
      cross_rdata <= access_rdata;
    end
  end

  // The register block answers only an access in flight
  done_only_when_executing: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    access_done |-> (state == PORT_EXECUTE)
  );

endmodule
