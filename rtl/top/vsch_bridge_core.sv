// Register bridge, core side

module vsch_bridge_core (
  input  logic        core_clk,
  input  logic        cg_test,
  input  logic        core_rst_n,
  input  logic        fab_rst_n,
  input  logic        bridge_req,
  input  logic [9:0]  bridge_addr,
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic        access_valid,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_ready,
  input  logic        access_done
);

  typedef enum logic [1:0] {
    WAIT,
    IDLE,
    BUSY,
    ACK
  } state_t;

  state_t state;
  logic   req_sync;
  logic   start;

  // Synchronize the request
  vsch_sync u_req_sync (
    .clk (core_clk),
    .d   (bridge_req),
    .q   (req_sync)
  );

  assign start = state == IDLE && req_sync && access_ready;

  // Run one access per request, then return to zero
  // After either reset the request must be seen low once, because a request
  // raised before the reset may still stand in the synchronizer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !fab_rst_n) begin
      state <= WAIT;
      bridge_ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
      case (state)
        WAIT: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (access_done) begin
            bridge_ack <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!req_sync) begin
            bridge_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Take the held bundle under the synchronized request
  logic bundle_clk;

  vsch_clock_gate u_bundle_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (cg_test),
    .gclk        (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    access_addr <= bridge_addr;
    access_write <= bridge_write;
    access_wdata <= bridge_wdata;
  end

endmodule
