// Register bus along the band

module vsch_reg_bus (
  input  logic         core_clk,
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

  logic [7:0]  forward_valid;
  logic [7:0]  forward_broadcast;
  logic [2:0]  forward_target [8];
  logic [31:0] forward_wdata [8];
  logic [8:0]  return_valid;
  logic [31:0] return_rdata [9];

  assign return_valid[8] = 1'b0;
  assign return_rdata[8] = 32'd0;

  for (genvar q = 0; q < 8; q++) begin : g_stop
    logic        previous_valid;
    logic        previous_broadcast;
    logic [2:0]  previous_target;
    logic        previous_write;
    logic [3:0]  previous_addr;
    logic [31:0] previous_wdata;

    if (q == 0) begin : g_head
      assign previous_valid = bus_valid;
      assign previous_broadcast = bus_broadcast;
      assign previous_target = bus_target;
      assign previous_write = bus_write;
      assign previous_addr = bus_addr;
      assign previous_wdata = bus_wdata;
    end else begin : g_chain
      assign previous_valid = forward_valid[q-1];
      assign previous_broadcast = forward_broadcast[q-1];
      assign previous_target = forward_target[q-1];
      assign previous_write = rb_write[q-1];
      assign previous_addr = rb_addr[(q-1)*4 +: 4];
      assign previous_wdata = forward_wdata[q-1];
    end

    // Move the request one partition pitch east
    always_ff @(posedge core_clk) begin
      if (!stop_rst_n[q]) begin
        forward_valid[q] <= 1'b0;
      end else begin
        forward_valid[q] <= previous_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      forward_broadcast[q] <= previous_broadcast;
      forward_target[q] <= previous_target;
      rb_write[q] <= previous_write;
      rb_addr[q*4 +: 4] <= previous_addr;
      forward_wdata[q] <= previous_wdata;
    end

    assign rb_valid[q] = forward_valid[q] && (forward_broadcast[q] || forward_target[q] == q);
    assign rb_wdata[q*32 +: 32] = forward_wdata[q];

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

    always_ff @(posedge core_clk) begin
      return_rdata[q] <= rb_rvalid[q] ? rb_rdata[q*32 +: 32] : return_rdata[q+1];
    end
  end

  assign bus_rvalid = return_valid[0];
  assign bus_rdata = return_rdata[0];

endmodule
