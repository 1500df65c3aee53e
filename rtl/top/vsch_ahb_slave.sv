// AHB-Lite register slave

module vsch_ahb_slave (
  input  logic        fab_clk,
  input  logic        cg_test,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        bridge_req,
  output logic [9:0]  bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   accept;
  logic   defined;
  logic   legal;
  logic   down;
  logic   send;
  logic   complete;
  logic [1:0] reset_age;
  logic   settled;

  // Synchronize the acknowledge
  vsch_sync u_ack_sync (
    .clk (fab_clk),
    .d   (bridge_ack),
    .q   (ack_sync)
  );

  // Decode the defined addresses: core registers, descriptors, partition windows
  always_comb begin
    unique case (ahb_haddr[11:8])
      4'h0:    defined = ahb_haddr[7:2] <= 6'd5;
      4'h1:    defined = !ahb_haddr[7] && ahb_haddr[3:2] != 2'd3;
      4'h4,
      4'h5,
      4'h6,
      4'h7,
      4'h8,
      4'h9,
      4'hA,
      4'hB:    defined = ahb_haddr[7:2] <= 6'd10;
      default: defined = 1'b0;
    endcase
  end

  assign accept = ahb_hsel && ahb_hready && ahb_active;
  assign legal = defined && ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

  // Treat either reset alike
  assign down = !rst_n || !core_rst_n;

  // Raise the request only after the previous acknowledge has fallen
  assign send = state == PENDING && !ack_sync;
  assign complete = state == REQUEST && ack_sync;

  // Count the cycles spent in the fabric reset
  // The first cycles of a reset end a transfer in progress with a full
  // ERROR response. From the third cycle on the state is set from the inputs
  // alone, so that an unknown state at power-up is cleared by the reset.
  always_ff @(posedge fab_clk) begin
    reset_age <= {reset_age[0], !rst_n};
  end

  assign settled = !rst_n && reset_age[1];

  // Sequence each transfer through the bridge
  // Either reset ends the transfer in progress with ERROR, and a transfer
  // offered during a reset gets ERROR too, because the master can leave its
  // own reset before this slave does.
  always_ff @(posedge fab_clk) begin
    if (settled) begin
      ahb_hreadyout <= !accept;
      ahb_hresp <= accept || state == ERROR;
      state <= accept ? ERROR : IDLE;
    end else begin
      case (state)
        PENDING: begin
          if (down) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (send) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (down) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (complete) begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
        default: begin
          ahb_hreadyout <= !accept;
          ahb_hresp <= accept && !legal;
          if (accept) begin
            state <= legal ? PENDING : ERROR;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the request
  always_ff @(posedge fab_clk) begin
    if (down || complete) begin
      bridge_req <= 1'b0;
    end else if (send) begin
      bridge_req <= 1'b1;
    end
  end

  // Hold the bundle while the request is up
  logic address_clk;
  logic wdata_clk;
  logic rdata_clk;

  vsch_clock_gate u_address_gate (
    .clk         (fab_clk),
    .enable      (state == IDLE && accept),
    .test_enable (cg_test),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bridge_addr <= ahb_haddr[11:2];
    bridge_write <= ahb_hwrite;
  end

  vsch_clock_gate u_wdata_gate (
    .clk         (fab_clk),
    .enable      (send && bridge_write),
    .test_enable (cg_test),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bridge_wdata <= ahb_hwdata;
  end

  // Take the read data under the synchronized acknowledge
  vsch_clock_gate u_rdata_gate (
    .clk         (fab_clk),
    .enable      (complete),
    .test_enable (cg_test),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ahb_hrdata <= bridge_rdata;
  end

endmodule
