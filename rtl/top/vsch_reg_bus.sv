// Register bus along the band

module vsch_reg_bus (
  input  logic         core_clk,
  input  logic         cg_test,
  input  logic [7:0]   stop_rst_n,
  input  logic         bus_valid,
  input  logic         bus_broadcast,
  input  logic [2:0]   bus_target,
  input  logic         bus_write,
  input  logic [3:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_rvalid,
  output logic [31:0]  bus_rdata,
  output logic [7:0]   rb_valid,
  output logic [7:0]   rb_write,
  output logic [31:0]  rb_addr,
  output logic [255:0] rb_wdata,
  input  logic [7:0]   rb_rvalid,
  input  logic [255:0] rb_rdata
);

  // Each stop's request is {broadcast, target, write, addr, wdata}
  logic [7:0]  forward_valid;
  logic [40:0] forward_request [8];
  logic [8:0]  return_valid;
  logic [31:0] return_rdata [9];

  assign return_valid[8] = 1'b0;
  assign return_rdata[8] = 32'd0;

  for (genvar q = 0; q < 8; q++) begin : g_stop
    logic        previous_valid;
    logic [40:0] previous_request;
    logic [40:0] request;
    logic [31:0] rdata;
    logic        forward_clk;
    logic        return_clk;

    if (q == 0) begin : g_head
      assign previous_valid = bus_valid;
      assign previous_request = {bus_broadcast, bus_target, bus_write, bus_addr, bus_wdata};
    end else begin : g_chain
      assign previous_valid = forward_valid[q-1];
      assign previous_request = forward_request[q-1];
    end

    // Move the request one partition pitch east
    always_ff @(posedge core_clk) begin
      if (!stop_rst_n[q]) begin
        forward_valid[q] <= 1'b0;
      end else begin
        forward_valid[q] <= previous_valid;
      end
    end

    vsch_clock_gate u_forward_gate (
      .clk         (core_clk),
      .enable      (previous_valid),
      .test_enable (cg_test),
      .gclk        (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      request <= previous_request;
    end

    assign forward_request[q] = request;
    assign rb_valid[q] = forward_valid[q] && (request[40] || request[39:37] == q);
    assign rb_write[q] = request[36];
    assign rb_addr[q*4 +: 4] = request[35:32];
    assign rb_wdata[q*32 +: 32] = request[31:0];

    // Merge the partition's response into the westbound return
    // At most one response reaches a stop in any cycle, because only one
    // access is outstanding and a broadcast's responses leave the stops
    // two cycles apart.
    always_ff @(posedge core_clk) begin
      if (!stop_rst_n[q]) begin
        return_valid[q] <= 1'b0;
      end else begin
        return_valid[q] <= rb_rvalid[q] || return_valid[q+1];
      end
    end

    vsch_clock_gate u_return_gate (
      .clk         (core_clk),
      .enable      (rb_rvalid[q] || return_valid[q+1]),
      .test_enable (cg_test),
      .gclk        (return_clk)
    );

    always_ff @(posedge return_clk) begin
      rdata <= rb_rvalid[q] ? rb_rdata[q*32 +: 32] : return_rdata[q+1];
    end

    assign return_rdata[q] = rdata;
  end

  assign bus_rvalid = return_valid[0];
  assign bus_rdata = return_rdata[0];

endmodule
