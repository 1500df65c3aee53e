// Partition register slice

module vsch_register_slice (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [3:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_rvalid,
  output logic [31:0] rb_rdata,
  input  logic        issue_west,
  input  logic        issue_east,
  input  logic        stray_west,
  input  logic        stray_east,
  input  logic        order_west,
  input  logic        order_east,
  input  logic        result_sent,
  input  logic [5:0]  queue_count_west,
  input  logic [5:0]  queue_count_east,
  input  logic [7:0]  bist_status,
  output logic        bist_start,
  output logic [5:0]  bank_time,
  output logic [31:0] result_limit
);

  localparam logic [3:0] STATUS       = 4'd0;
  localparam logic [3:0] BIST_CTRL    = 4'd1;
  localparam logic [3:0] BIST_STATUS  = 4'd2;
  localparam logic [3:0] ISSUED_W     = 4'd3;
  localparam logic [3:0] ISSUED_E     = 4'd4;
  localparam logic [3:0] RESULTS      = 4'd5;
  localparam logic [3:0] STRAY        = 4'd6;
  localparam logic [3:0] ORDER        = 4'd7;
  localparam logic [3:0] OCCUPANCY    = 4'd8;
  localparam logic [3:0] BANK_TIME    = 4'd9;
  localparam logic [3:0] RESULT_LIMIT = 4'd10;

  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic        write_enable;
  logic        issue_west_seen;
  logic        issue_east_seen;
  logic        stray_west_seen;
  logic        stray_east_seen;
  logic        order_west_seen;
  logic        order_east_seen;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [31:0] issued_west;
  logic [31:0] issued_east;
  logic [31:0] results;
  logic [31:0] stray_count;
  logic [31:0] order_count;
  logic [31:0] read_data;

  // Register the request
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rb_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= rb_write;
    request_addr  <= rb_addr;
    request_wdata <= rb_wdata;
  end

  assign write_enable = request_valid & request_write;

  // Register the vault events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_west_seen <= 1'b0;
      issue_east_seen <= 1'b0;
      stray_west_seen <= 1'b0;
      stray_east_seen <= 1'b0;
      order_west_seen <= 1'b0;
      order_east_seen <= 1'b0;
    end else begin
      issue_west_seen <= issue_west;
      issue_east_seen <= issue_east;
      stray_west_seen <= stray_west;
      stray_east_seen <= stray_east;
      order_west_seen <= order_west;
      order_east_seen <= order_east;
    end
  end

  // Update the sticky status, where a new event wins over a clear in the same cycle
  assign status_set   = {order_east_seen, order_west_seen, stray_east_seen, stray_west_seen};
  assign status_clear = (write_enable && request_addr == STATUS) ? request_wdata[3:0] : 4'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Count events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issued_west <= '0;
      issued_east <= '0;
      results     <= '0;
      stray_count <= '0;
      order_count <= '0;
    end else begin
      issued_west <= issued_west + 32'(issue_west_seen);
      issued_east <= issued_east + 32'(issue_east_seen);
      results     <= results + 32'(result_sent);
      stray_count <= stray_count + 32'(stray_west_seen) + 32'(stray_east_seen);
      order_count <= order_count + 32'(order_west_seen) + 32'(order_east_seen);
    end
  end

  // Hold the bank time and result limit copies
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_time    <= 6'd28;
      result_limit <= 32'h2222_2222;
    end else if (write_enable && request_addr == BANK_TIME) begin
      bank_time <= request_wdata[5:0];
    end else if (write_enable && request_addr == RESULT_LIMIT) begin
      result_limit <= request_wdata;
    end
  end

  // Start the memory test on a write of 1
  assign bist_start = write_enable & (request_addr == BIST_CTRL) & request_wdata[0];

  // Select the read word
  always_comb begin
    case (request_addr)
      STATUS:       read_data = {28'd0, status};
      BIST_STATUS:  read_data = {24'd0, bist_status};
      ISSUED_W:     read_data = issued_west;
      ISSUED_E:     read_data = issued_east;
      RESULTS:      read_data = results;
      STRAY:        read_data = stray_count;
      ORDER:        read_data = order_count;
      OCCUPANCY:    read_data = {18'd0, queue_count_east, 2'd0, queue_count_west};
      BANK_TIME:    read_data = {26'd0, bank_time};
      RESULT_LIMIT: read_data = result_limit;
      default:      read_data = 32'd0;
    endcase
  end

  // Answer two cycles after the request; a write reads back 0
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rb_rvalid <= 1'b0;
      rb_rdata  <= '0;
    end else begin
      rb_rvalid <= request_valid;
      rb_rdata  <= (request_valid && !request_write) ? read_data : 32'd0;
    end
  end

endmodule
