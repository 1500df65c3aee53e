// AHB-Lite register master

`timescale 1ns / 1ps

module tb_vsch_ahb
  import tb_vsch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;

  longint now;
  longint last_start;
  longint last_end;
  int     last_cycles;

  initial begin
    now = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hwdata = 0;
  end

  always @(posedge clk)
    now++;

  // Transfers are served by one process, so that the transfer code exists once
  bit        command_write;
  bit [31:0] command_address;
  bit [31:0] command_wdata;
  bit [2:0]  command_size;
  bit        command_at_once;
  bit [31:0] command_rdata;
  int        command_response;
  int        posted;
  int        served;

  initial begin : server
    posted = 0;
    served = 0;
    forever begin
      wait (posted != served);
      transfer(command_write, command_address, command_wdata, command_size, command_at_once, command_rdata, command_response);
      served++;
    end
  end

  // Outputs change a little after the edge, as from a register
  localparam real DRIVE_NS = 0.1;

  function automatic void idle();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
  endfunction

  // One single transfer. With at_once set, the address phase is driven at the current time, which
  // must lie between two edges, so that it is taken at the very next edge.
  task automatic transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata, input bit [2:0] size,
                          input bit at_once, output bit [31:0] rdata, output int response);
    int waited;
    bit prior_ready;
    bit prior_resp;
    rdata = 0;

    // address phase
    if (at_once) begin
      hsel = 1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = size;
    end else begin
      @(posedge clk);
      #(DRIVE_NS);
      hsel = 1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = size;
    end
    last_start = now;
    waited = 0;
    do begin
      @(posedge clk);
      if (rst_n !== 1'b1) begin
        #(DRIVE_NS);
        idle();
        response = LOST;
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("AHB: address phase to %08h not taken in 400 cycles", address));
        #(DRIVE_NS);
        idle();
        response = LOST;
        return;
      end
    end while (hreadyout !== 1'b1);
    #(DRIVE_NS);
    idle();
    hwdata = wdata;

    // data phase
    prior_ready = 1;
    prior_resp = 0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (rst_n !== 1'b1) begin
        response = LOST;
        return;
      end
      if (hreadyout === 1'b1)
        break;
      if (hreadyout !== 1'b0 || hresp === 1'bx)
        fail($sformatf("AHB: unknown hreadyout or hresp in the data phase of %08h", address));
      prior_ready = 0;
      prior_resp = hresp;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AHB: no response from %08h in 400 cycles", address));
        response = LOST;
        return;
      end
    end
    last_end = now;
    last_cycles = int'(now - last_start);
    if (hresp === 1'b1) begin
      if (prior_ready || !prior_resp)
        fail($sformatf("AHB: ERROR response from %08h without its first cycle", address));
      response = ERROR;
    end else if (hresp === 1'b0) begin
      response = OKAY;
      rdata = hrdata;
    end else begin
      fail($sformatf("AHB: unknown hresp from %08h", address));
      response = ERROR;
    end
  endtask

  // Present a write while the fabric reset is held, for a few cycles, ignoring the slave
  task automatic write_in_reset(input bit [31:0] address, input bit [31:0] wdata);
    @(posedge clk);
    #(DRIVE_NS);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1;
    hsize = 3'd2;
    @(posedge clk);
    #(DRIVE_NS);
    hwdata = wdata;
    repeat (2)
      @(posedge clk);
    #(DRIVE_NS);
    idle();
  endtask

endmodule
