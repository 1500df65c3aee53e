// Unit testbench of the register block's access sequencing

`timescale 1ns/1ps

module vsch_regs_unit_tb;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         access_valid = 1'b0;
  logic [9:0]   access_addr = 10'd0;
  logic         access_write = 1'b0;
  logic [31:0]  access_wdata = 32'd0;
  logic         access_ready;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         bus_valid;
  logic         bus_broadcast;
  logic [2:0]   bus_target;
  logic         bus_write;
  logic [3:0]   bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_rvalid;
  logic [31:0]  bus_rdata;
  logic         enable;
  logic [8:0]   allowance;
  logic         desc_load_valid;
  logic [2:0]   desc_load_index;
  logic         desc_load_last;
  logic [61:0]  desc_load_data;

  int errors = 0;
  int cycle = 0;

  // Report a failure and go on
  function automatic void fail(string message);
    $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  initial begin
    forever #0.476 core_clk = !core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  vsch_regs dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .cg_test         (1'b0),
    .access_valid    (access_valid),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_ready    (access_ready),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .bus_valid       (bus_valid),
    .bus_broadcast   (bus_broadcast),
    .bus_target      (bus_target),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_rvalid      (bus_rvalid),
    .bus_rdata       (bus_rdata),
    .enable          (enable),
    .allowance       (allowance),
    .desc_load_valid (desc_load_valid),
    .desc_load_index (desc_load_index),
    .desc_load_last  (desc_load_last),
    .desc_load_data  (desc_load_data)
  );

  // Answer the register bus as the band does: partition q after 2q + 4 cycles
  logic [39:0] response_due;
  logic [31:0] response_data [40];

  always @(posedge core_clk) begin
    response_due <= response_due >> 1;
    for (int n = 0; n < 39; n++) begin
      response_data[n] <= response_data[n+1];
    end
    if (bus_valid) begin
      for (int q = 0; q < 8; q++) begin
        if (bus_broadcast || bus_target == 3'(q)) begin
          response_due[2*q+3] <= 1'b1;
          response_data[2*q+3] <= 32'hB000_0000 | (q << 4) | bus_addr;
        end
      end
    end
  end

  initial begin
    response_due = '0;
  end

  assign bus_rvalid = response_due[0];
  assign bus_rdata = response_data[0];

  // Record the descriptor beats
  logic [61:0] beat_data [8];
  int          last_beat_cycle = 0;
  int          beats = 0;

  always @(posedge core_clk) begin
    if (desc_load_valid) begin
      beat_data[desc_load_index] <= desc_load_data;
      beats <= beats + 1;
      if (desc_load_last) begin
        last_beat_cycle <= cycle;
      end
    end
  end

  // Issue one access as soon as the block is ready, and wait for it
  int done_cycle;

  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata);
    while (!access_ready) @(posedge core_clk);
    #0.1;
    access_valid = 1'b1;
    access_addr = addr;
    access_write = write;
    access_wdata = wdata;
    @(posedge core_clk);
    #0.1;
    access_valid = 1'b0;
    while (!access_done) @(posedge core_clk);
    done_cycle = cycle;
  endtask

  initial begin
    repeat (3) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2) @(posedge core_clk);

    $display("commit holds the block until the last beat");
    access(1'b1, 10'h05E, 32'h0000_0007);
    access(1'b1, 10'h002, 32'd1);
    if (done_cycle <= last_beat_cycle || beats != 8) begin
      fail($sformatf("COMMIT done in cycle %0d, last beat in cycle %0d, %0d beats", done_cycle, last_beat_cycle, beats));
    end

    $display("a shadow write right behind a commit is not sent");
    fork
      access(1'b1, 10'h002, 32'd1);
      begin
        repeat (2) @(posedge core_clk);
        access(1'b1, 10'h05E, 32'h0000_0099);
      end
    join
    repeat (12) @(posedge core_clk);
    if (beat_data[7][31:0] !== 32'h0000_0007) begin
      fail($sformatf("descriptor 7 seed sent as 0x%08h", beat_data[7][31:0]));
    end

    $display("a broadcast completes after the eighth response");
    access(1'b1, 10'h003, 32'd12);
    access(1'b0, 10'h2C3, 32'd0);
    if (access_rdata !== 32'hB000_0073) begin
      fail($sformatf("partition 7 read after a broadcast returned 0x%08h", access_rdata));
    end
    access(1'b0, 10'h103, 32'd0);
    if (access_rdata !== 32'hB000_0003) begin
      fail($sformatf("partition 0 read returned 0x%08h", access_rdata));
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20us;
    $display("UNIT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
