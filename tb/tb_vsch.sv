// Rize-VSCH top-level testbench

`timescale 1ns / 1ps

module tb_vsch;
  import tb_vsch_pkg::*;

  // reset lengths and the reset latency of the lookup ports
  localparam real CORE_RESET_NS = 20.0;
  localparam real FAB_RESET_NS = 10.0;
  localparam int  PORT_RESET_CYCLES = 13;

  // A commit reaches the ports along the band within 16 cycles of taking effect
  localparam int  COMMIT_CYCLES = 20;

  //--------------------------------------------------------------------------
  // Clocks, resets and pins
  //--------------------------------------------------------------------------
  real    core_period;
  real    fab_phase;
  int     seed;
  string  test;
  logic   core_clk;
  logic   fab_clk;
  logic   core_rst_n;
  logic   fab_rst_n;

  logic         lk_req_valid [PORTS];
  logic         lk_req_ready [PORTS];
  logic [175:0] lk_req_data [PORTS];
  logic         lk_res_valid [PORTS];
  logic         lk_res_ready [PORTS];
  logic [47:0]  lk_res_data [PORTS];

  logic         vl_req_valid [VAULTS];
  logic [23:0]  vl_req_node [VAULTS];
  logic [7:0]   vl_req_tag [VAULTS];
  logic         vl_req_credit [VAULTS];
  logic         vl_link_en [VAULTS];
  logic         vl_rsp_valid [VAULTS];
  logic         vl_rsp_last [VAULTS];
  logic [7:0]   vl_rsp_tag [VAULTS];
  logic [127:0] vl_rsp_data [VAULTS];
  logic         vl_rsp_err [VAULTS];

  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en;
  logic         test_mode;
  logic [227:0] scan_in;
  logic [227:0] scan_out;

  assign ahb_hready = ahb_hreadyout;
  assign scan_en = 0;
  assign scan_in = '0;

  initial test_mode = 0;

  initial begin
    core_period = 0.952;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Give the fabric clock a phase of its own, so that it drifts against the core clock
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    fab_phase = 0.137 + 0.173 * real'(seed % 9);
    fab_clk = 0;
    #(fab_phase);
    forever #1.0 fab_clk = ~fab_clk;
  end

  //--------------------------------------------------------------------------
  // Design, ports, vaults and register master
  //--------------------------------------------------------------------------
  vsch_top dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .lk0_req_valid    (lk_req_valid[0]),
    .lk0_req_ready    (lk_req_ready[0]),
    .lk0_req_data     (lk_req_data[0]),
    .lk0_res_valid    (lk_res_valid[0]),
    .lk0_res_ready    (lk_res_ready[0]),
    .lk0_res_data     (lk_res_data[0]),
    .lk1_req_valid    (lk_req_valid[1]),
    .lk1_req_ready    (lk_req_ready[1]),
    .lk1_req_data     (lk_req_data[1]),
    .lk1_res_valid    (lk_res_valid[1]),
    .lk1_res_ready    (lk_res_ready[1]),
    .lk1_res_data     (lk_res_data[1]),
    .lk2_req_valid    (lk_req_valid[2]),
    .lk2_req_ready    (lk_req_ready[2]),
    .lk2_req_data     (lk_req_data[2]),
    .lk2_res_valid    (lk_res_valid[2]),
    .lk2_res_ready    (lk_res_ready[2]),
    .lk2_res_data     (lk_res_data[2]),
    .lk3_req_valid    (lk_req_valid[3]),
    .lk3_req_ready    (lk_req_ready[3]),
    .lk3_req_data     (lk_req_data[3]),
    .lk3_res_valid    (lk_res_valid[3]),
    .lk3_res_ready    (lk_res_ready[3]),
    .lk3_res_data     (lk_res_data[3]),
    .lk4_req_valid    (lk_req_valid[4]),
    .lk4_req_ready    (lk_req_ready[4]),
    .lk4_req_data     (lk_req_data[4]),
    .lk4_res_valid    (lk_res_valid[4]),
    .lk4_res_ready    (lk_res_ready[4]),
    .lk4_res_data     (lk_res_data[4]),
    .lk5_req_valid    (lk_req_valid[5]),
    .lk5_req_ready    (lk_req_ready[5]),
    .lk5_req_data     (lk_req_data[5]),
    .lk5_res_valid    (lk_res_valid[5]),
    .lk5_res_ready    (lk_res_ready[5]),
    .lk5_res_data     (lk_res_data[5]),
    .lk6_req_valid    (lk_req_valid[6]),
    .lk6_req_ready    (lk_req_ready[6]),
    .lk6_req_data     (lk_req_data[6]),
    .lk6_res_valid    (lk_res_valid[6]),
    .lk6_res_ready    (lk_res_ready[6]),
    .lk6_res_data     (lk_res_data[6]),
    .lk7_req_valid    (lk_req_valid[7]),
    .lk7_req_ready    (lk_req_ready[7]),
    .lk7_req_data     (lk_req_data[7]),
    .lk7_res_valid    (lk_res_valid[7]),
    .lk7_res_ready    (lk_res_ready[7]),
    .lk7_res_data     (lk_res_data[7]),
    .vl0_req_valid   (vl_req_valid[0]),
    .vl0_req_node    (vl_req_node[0]),
    .vl0_req_tag     (vl_req_tag[0]),
    .vl0_req_credit  (vl_req_credit[0]),
    .vl0_link_en     (vl_link_en[0]),
    .vl0_rsp_valid   (vl_rsp_valid[0]),
    .vl0_rsp_last    (vl_rsp_last[0]),
    .vl0_rsp_tag     (vl_rsp_tag[0]),
    .vl0_rsp_data    (vl_rsp_data[0]),
    .vl0_rsp_err     (vl_rsp_err[0]),
    .vl1_req_valid   (vl_req_valid[1]),
    .vl1_req_node    (vl_req_node[1]),
    .vl1_req_tag     (vl_req_tag[1]),
    .vl1_req_credit  (vl_req_credit[1]),
    .vl1_link_en     (vl_link_en[1]),
    .vl1_rsp_valid   (vl_rsp_valid[1]),
    .vl1_rsp_last    (vl_rsp_last[1]),
    .vl1_rsp_tag     (vl_rsp_tag[1]),
    .vl1_rsp_data    (vl_rsp_data[1]),
    .vl1_rsp_err     (vl_rsp_err[1]),
    .vl2_req_valid   (vl_req_valid[2]),
    .vl2_req_node    (vl_req_node[2]),
    .vl2_req_tag     (vl_req_tag[2]),
    .vl2_req_credit  (vl_req_credit[2]),
    .vl2_link_en     (vl_link_en[2]),
    .vl2_rsp_valid   (vl_rsp_valid[2]),
    .vl2_rsp_last    (vl_rsp_last[2]),
    .vl2_rsp_tag     (vl_rsp_tag[2]),
    .vl2_rsp_data    (vl_rsp_data[2]),
    .vl2_rsp_err     (vl_rsp_err[2]),
    .vl3_req_valid   (vl_req_valid[3]),
    .vl3_req_node    (vl_req_node[3]),
    .vl3_req_tag     (vl_req_tag[3]),
    .vl3_req_credit  (vl_req_credit[3]),
    .vl3_link_en     (vl_link_en[3]),
    .vl3_rsp_valid   (vl_rsp_valid[3]),
    .vl3_rsp_last    (vl_rsp_last[3]),
    .vl3_rsp_tag     (vl_rsp_tag[3]),
    .vl3_rsp_data    (vl_rsp_data[3]),
    .vl3_rsp_err     (vl_rsp_err[3]),
    .vl4_req_valid   (vl_req_valid[4]),
    .vl4_req_node    (vl_req_node[4]),
    .vl4_req_tag     (vl_req_tag[4]),
    .vl4_req_credit  (vl_req_credit[4]),
    .vl4_link_en     (vl_link_en[4]),
    .vl4_rsp_valid   (vl_rsp_valid[4]),
    .vl4_rsp_last    (vl_rsp_last[4]),
    .vl4_rsp_tag     (vl_rsp_tag[4]),
    .vl4_rsp_data    (vl_rsp_data[4]),
    .vl4_rsp_err     (vl_rsp_err[4]),
    .vl5_req_valid   (vl_req_valid[5]),
    .vl5_req_node    (vl_req_node[5]),
    .vl5_req_tag     (vl_req_tag[5]),
    .vl5_req_credit  (vl_req_credit[5]),
    .vl5_link_en     (vl_link_en[5]),
    .vl5_rsp_valid   (vl_rsp_valid[5]),
    .vl5_rsp_last    (vl_rsp_last[5]),
    .vl5_rsp_tag     (vl_rsp_tag[5]),
    .vl5_rsp_data    (vl_rsp_data[5]),
    .vl5_rsp_err     (vl_rsp_err[5]),
    .vl6_req_valid   (vl_req_valid[6]),
    .vl6_req_node    (vl_req_node[6]),
    .vl6_req_tag     (vl_req_tag[6]),
    .vl6_req_credit  (vl_req_credit[6]),
    .vl6_link_en     (vl_link_en[6]),
    .vl6_rsp_valid   (vl_rsp_valid[6]),
    .vl6_rsp_last    (vl_rsp_last[6]),
    .vl6_rsp_tag     (vl_rsp_tag[6]),
    .vl6_rsp_data    (vl_rsp_data[6]),
    .vl6_rsp_err     (vl_rsp_err[6]),
    .vl7_req_valid   (vl_req_valid[7]),
    .vl7_req_node    (vl_req_node[7]),
    .vl7_req_tag     (vl_req_tag[7]),
    .vl7_req_credit  (vl_req_credit[7]),
    .vl7_link_en     (vl_link_en[7]),
    .vl7_rsp_valid   (vl_rsp_valid[7]),
    .vl7_rsp_last    (vl_rsp_last[7]),
    .vl7_rsp_tag     (vl_rsp_tag[7]),
    .vl7_rsp_data    (vl_rsp_data[7]),
    .vl7_rsp_err     (vl_rsp_err[7]),
    .vl8_req_valid   (vl_req_valid[8]),
    .vl8_req_node    (vl_req_node[8]),
    .vl8_req_tag     (vl_req_tag[8]),
    .vl8_req_credit  (vl_req_credit[8]),
    .vl8_link_en     (vl_link_en[8]),
    .vl8_rsp_valid   (vl_rsp_valid[8]),
    .vl8_rsp_last    (vl_rsp_last[8]),
    .vl8_rsp_tag     (vl_rsp_tag[8]),
    .vl8_rsp_data    (vl_rsp_data[8]),
    .vl8_rsp_err     (vl_rsp_err[8]),
    .vl9_req_valid   (vl_req_valid[9]),
    .vl9_req_node    (vl_req_node[9]),
    .vl9_req_tag     (vl_req_tag[9]),
    .vl9_req_credit  (vl_req_credit[9]),
    .vl9_link_en     (vl_link_en[9]),
    .vl9_rsp_valid   (vl_rsp_valid[9]),
    .vl9_rsp_last    (vl_rsp_last[9]),
    .vl9_rsp_tag     (vl_rsp_tag[9]),
    .vl9_rsp_data    (vl_rsp_data[9]),
    .vl9_rsp_err     (vl_rsp_err[9]),
    .vl10_req_valid   (vl_req_valid[10]),
    .vl10_req_node    (vl_req_node[10]),
    .vl10_req_tag     (vl_req_tag[10]),
    .vl10_req_credit  (vl_req_credit[10]),
    .vl10_link_en     (vl_link_en[10]),
    .vl10_rsp_valid   (vl_rsp_valid[10]),
    .vl10_rsp_last    (vl_rsp_last[10]),
    .vl10_rsp_tag     (vl_rsp_tag[10]),
    .vl10_rsp_data    (vl_rsp_data[10]),
    .vl10_rsp_err     (vl_rsp_err[10]),
    .vl11_req_valid   (vl_req_valid[11]),
    .vl11_req_node    (vl_req_node[11]),
    .vl11_req_tag     (vl_req_tag[11]),
    .vl11_req_credit  (vl_req_credit[11]),
    .vl11_link_en     (vl_link_en[11]),
    .vl11_rsp_valid   (vl_rsp_valid[11]),
    .vl11_rsp_last    (vl_rsp_last[11]),
    .vl11_rsp_tag     (vl_rsp_tag[11]),
    .vl11_rsp_data    (vl_rsp_data[11]),
    .vl11_rsp_err     (vl_rsp_err[11]),
    .vl12_req_valid   (vl_req_valid[12]),
    .vl12_req_node    (vl_req_node[12]),
    .vl12_req_tag     (vl_req_tag[12]),
    .vl12_req_credit  (vl_req_credit[12]),
    .vl12_link_en     (vl_link_en[12]),
    .vl12_rsp_valid   (vl_rsp_valid[12]),
    .vl12_rsp_last    (vl_rsp_last[12]),
    .vl12_rsp_tag     (vl_rsp_tag[12]),
    .vl12_rsp_data    (vl_rsp_data[12]),
    .vl12_rsp_err     (vl_rsp_err[12]),
    .vl13_req_valid   (vl_req_valid[13]),
    .vl13_req_node    (vl_req_node[13]),
    .vl13_req_tag     (vl_req_tag[13]),
    .vl13_req_credit  (vl_req_credit[13]),
    .vl13_link_en     (vl_link_en[13]),
    .vl13_rsp_valid   (vl_rsp_valid[13]),
    .vl13_rsp_last    (vl_rsp_last[13]),
    .vl13_rsp_tag     (vl_rsp_tag[13]),
    .vl13_rsp_data    (vl_rsp_data[13]),
    .vl13_rsp_err     (vl_rsp_err[13]),
    .vl14_req_valid   (vl_req_valid[14]),
    .vl14_req_node    (vl_req_node[14]),
    .vl14_req_tag     (vl_req_tag[14]),
    .vl14_req_credit  (vl_req_credit[14]),
    .vl14_link_en     (vl_link_en[14]),
    .vl14_rsp_valid   (vl_rsp_valid[14]),
    .vl14_rsp_last    (vl_rsp_last[14]),
    .vl14_rsp_tag     (vl_rsp_tag[14]),
    .vl14_rsp_data    (vl_rsp_data[14]),
    .vl14_rsp_err     (vl_rsp_err[14]),
    .vl15_req_valid   (vl_req_valid[15]),
    .vl15_req_node    (vl_req_node[15]),
    .vl15_req_tag     (vl_req_tag[15]),
    .vl15_req_credit  (vl_req_credit[15]),
    .vl15_link_en     (vl_link_en[15]),
    .vl15_rsp_valid   (vl_rsp_valid[15]),
    .vl15_rsp_last    (vl_rsp_last[15]),
    .vl15_rsp_tag     (vl_rsp_tag[15]),
    .vl15_rsp_data    (vl_rsp_data[15]),
    .vl15_rsp_err     (vl_rsp_err[15]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tb_vsch_port #(.PORT(p)) u_port (
      .clk       (core_clk),
      .req_valid (lk_req_valid[p]),
      .req_ready (lk_req_ready[p]),
      .req_data  (lk_req_data[p]),
      .res_valid (lk_res_valid[p]),
      .res_ready (lk_res_ready[p]),
      .res_data  (lk_res_data[p])
    );
  end

  for (genvar v = 0; v < VAULTS; v++) begin : g_vault
    tb_vsch_vault #(.VAULT(v)) u_vault (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .link_en    (vl_link_en[v]),
      .req_valid  (vl_req_valid[v]),
      .req_node   (vl_req_node[v]),
      .req_tag    (vl_req_tag[v]),
      .req_credit (vl_req_credit[v]),
      .rsp_valid  (vl_rsp_valid[v]),
      .rsp_last   (vl_rsp_last[v]),
      .rsp_tag    (vl_rsp_tag[v]),
      .rsp_data   (vl_rsp_data[v]),
      .rsp_err    (vl_rsp_err[v])
    );
  end

  tb_vsch_ahb u_ahb (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  //--------------------------------------------------------------------------
  // Port checks
  //--------------------------------------------------------------------------
  bit     out_of_reset;
  longint core_fall_at;
  longint core_rise_at;
  real    core_fall_ns;

  always @(posedge core_clk) begin
    core_cycle++;

    // no unknown control output once the reset has acted
    if (out_of_reset) begin
      for (int p = 0; p < PORTS; p++)
        if ($isunknown(lk_req_ready[p]) || $isunknown(lk_res_valid[p]))
          fail($sformatf("port %0d: unknown ready or result valid", p));
      for (int v = 0; v < VAULTS; v++)
        if ($isunknown(vl_req_valid[v]) || $isunknown(vl_link_en[v]))
          fail($sformatf("vault %0d: unknown request valid or link_en", v));
    end

    // no ready while the port logic is in reset or disabled
    if (!accept_allowed && outputs_known)
      for (int p = 0; p < PORTS; p++)
        if (lk_req_ready[p] === 1'b1)
          fail($sformatf("port %0d: ready while the core is in reset or not enabled", p));
  end

  always @(posedge fab_clk)
    if (out_of_reset && fab_rst_n === 1'b1 && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
      fail("AHB: unknown hreadyout or hresp");

  // Track the core reset: ports go quiet a few cycles after it falls, lookups are dropped when it ends
  always @(negedge core_rst_n) begin
    reset_count++;
    core_fall_at = core_cycle;
    core_fall_ns = $realtime;
    repeat (PORT_RESET_CYCLES)
      @(posedge core_clk);
    accept_allowed = 0;
  end

  always @(posedge core_rst_n) begin
    int dropped;
    core_rise_at = core_cycle;
    if (out_of_reset && $realtime - core_fall_ns >= CORE_RESET_NS - 0.001)
      for (int v = 0; v < VAULTS; v++)
        if (vl_link_en[v] !== 1'b0)
          fail($sformatf("vault %0d: link_en still high when a full-length core reset ends", v));
    dropped = drop_lookups();
    if (out_of_reset)
      $display("cycle %0d: core reset ends, %0d lookups in flight were cleared", core_cycle, dropped);
    reset_descriptors();
    bank_time = 28;
    for (int v = 0; v < VAULTS; v++) begin
      vault_issued[v] = 0;
      expect_stray[v] = 0;
      expect_order[v] = 0;
    end
    for (int q = 0; q < 8; q++)
      partition_results[q] = 0;
    ambiguous_results = 0;
    limits_reset();
  end

  //--------------------------------------------------------------------------
  // Watchdog and progress
  //--------------------------------------------------------------------------
  longint cycle_limit = 400000;
  int     quiet_limit = 6000;

  initial begin : watchdog
    longint last_progress;
    longint last_results;
    last_progress = 0;
    last_results = 0;
    forever begin
      longint results;
      repeat (500)
        @(posedge core_clk);
      results = 0;
      for (int p = 0; p < PORTS; p++)
        results += port_results[p];
      if (results != last_results || total_in_flight() == 0)
        last_progress = core_cycle;
      last_results = results;
      if (core_cycle - last_progress > longint'(quiet_limit)) begin
        fail($sformatf("watchdog: no result for %0d cycles with %0d lookups owed", quiet_limit, total_in_flight()));
        list_missing();
        finish_run();
      end
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
        finish_run();
      end
      if (errors >= error_limit) begin
        $display("too many errors, stopping");
        finish_run();
      end
    end
  end

  //--------------------------------------------------------------------------
  // Register access
  //--------------------------------------------------------------------------
  task automatic access(input bit write, input bit [31:0] address, input bit [31:0] wdata, input bit [2:0] size,
                        input bit at_once, output bit [31:0] rdata, output int response);
    u_ahb.command_write = write;
    u_ahb.command_address = address;
    u_ahb.command_wdata = wdata;
    u_ahb.command_size = size;
    u_ahb.command_at_once = at_once;
    u_ahb.posted++;
    wait (u_ahb.served == u_ahb.posted);
    rdata = u_ahb.command_rdata;
    response = u_ahb.command_response;
  endtask

  task automatic registers();
    while (register_ops.size() > 0) begin
      register_op_t op;
      bit [31:0]    data;
      int           response;
      op = register_ops.pop_front();
      if (op.write)
        limits_begin(op.address, op.data);
      access(op.write, op.address, op.data, op.size, 0, data, response);
      if (op.write)
        limits_end(op.address, op.data, response == OKAY && op.size == 3'd2);
      register_done(op, data, response);
    end
  endtask

  task automatic reg_read(input bit [31:0] address, output bit [31:0] data);
    int response;
    registers();
    access(0, address, 0, 3'd2, 0, data, response);
    if (response != OKAY)
      fail($sformatf("register read %08h answered %0d", address, response));
  endtask

  // Write CTRL.enable; ready may rise as soon as the write is under way
  task automatic enable(input bit on);
    if (on)
      accept_allowed = 1;
    reg_write(REG_CTRL, {31'b0, on});
    registers();
    if (!on) begin
      repeat (PORT_RESET_CYCLES)
        @(posedge core_clk);
      accept_allowed = 0;
    end
  endtask

  //--------------------------------------------------------------------------
  // Traffic helpers
  //--------------------------------------------------------------------------
  task automatic run(input int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  task automatic traffic(input gen_t mode, input int rate);
    gen_mode = mode;
    for (int p = 0; p < PORTS; p++) begin
      port_rate_pct[p] = rate;
      port_generating[p] = 1;
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++)
      port_generating[p] = 0;
  endtask

  // The directed cases judge the block's own timing and outcomes, which the link latency does not
  // enter, so they take a shorter one; a walk still comes back to its bank after the bank time.
  localparam int DIRECTED_LATENCY = 24;

  // Link latency for the last lookups of a traffic run, whose deepest walks would otherwise wait 80
  // cycles a node after the traffic has stopped
  localparam int TAIL_LATENCY = 16;

  task automatic drain(input string where, input int limit = 20000, input bit quick_tail = 0);
    longint start;
    registers();
    stop_traffic();
    if (quick_tail)
      latency = TAIL_LATENCY;
    start = core_cycle;
    while (total_in_flight() > 0 && core_cycle - start < limit)
      run(1);
    if (total_in_flight() > 0) begin
      fail($sformatf("%s: %0d lookups still owed after %0d cycles", where, total_in_flight(), limit));
      list_missing();
      finish_run();
    end
    progress(where);
  endtask

  // Compare the partition counters with what the bench saw; the block must be idle
  // Runs other than the directed and fault runs read two partitions, to keep the runs short
  bit [7:0] counted_partitions = 8'hFF;

  task automatic check_counters(input string where, input bit full = 0);
    run(40);
    for (int q = 0; q < 8; q++) begin
      if (!counted_partitions[q] && expect_stray[2 * q] + expect_stray[2 * q + 1] + expect_order[2 * q] + expect_order[2 * q + 1] == 0)
        continue;
      reg_expect(part_reg(q, W_ISSUED_W), 32'(vault_issued[2 * q]), '1, $sformatf("%s: partition %0d ISSUED_W", where, q));
      reg_expect(part_reg(q, W_ISSUED_E), 32'(vault_issued[2 * q + 1]), '1, $sformatf("%s: partition %0d ISSUED_E", where, q));
      if (ambiguous_results == 0)
        reg_expect(part_reg(q, W_RESULTS), 32'(partition_results[q]), '1, $sformatf("%s: partition %0d RESULTS", where, q));
      if (full || expect_stray[2 * q] + expect_stray[2 * q + 1] > 0)
        reg_expect(part_reg(q, W_STRAY), 32'(expect_stray[2 * q] + expect_stray[2 * q + 1]), '1,
                 $sformatf("%s: partition %0d STRAY", where, q));
      if (full || expect_order[2 * q] + expect_order[2 * q + 1] > 0)
        reg_expect(part_reg(q, W_ORDER), 32'(expect_order[2 * q] + expect_order[2 * q + 1]), '1,
                 $sformatf("%s: partition %0d ORDER", where, q));
    end
    registers();

    // a result that both tables give alike may have come from either partition, so add them up
    if (ambiguous_results > 0) begin
      longint sum;
      longint counted;
      sum = 0;
      counted = ambiguous_results;
      for (int q = 0; q < 8; q++) begin
        bit [31:0] data;
        reg_read(part_reg(q, W_RESULTS), data);
        sum += data;
        counted += partition_results[q];
      end
      if (sum != counted)
        fail($sformatf("%s: partitions count %0d results in all, the ports took %0d", where, sum, counted));
    end
    $display("cycle %0d %s: partition counters read", core_cycle, where);
  endtask

  //--------------------------------------------------------------------------
  // Start-up
  //--------------------------------------------------------------------------
  task automatic power_on();
    core_rst_n = 0;
    fab_rst_n = 0;
    accept_allowed = 0;
    outputs_known = 0;
    // the ports are known from the 13th edge of the reset on
    repeat (PORT_RESET_CYCLES)
      @(posedge core_clk);
    outputs_known = 1;
    #(40.0);
    @(posedge fab_clk);
    #(0.5);
    fab_rst_n = 1;
    core_rst_n = 1;
    run(30);
    out_of_reset = 1;
    progress("out of reset");
  endtask


  // Program the descriptors a run uses; words still at their reset values are left alone
  task automatic program_tables(input bit [7:0] used);
    descriptor_t blank;
    blank = reset_descriptor();
    for (int d = 0; d < 8; d++) begin
      active[d] = used[d] ? table_desc[d] : blank;
      previous[d] = active[d];
      if (active[d].trie != blank.trie || active[d].base != blank.base)
        reg_write(desc_reg(d, 0), {active[d].trie, 7'b0, active[d].base});
      if (active[d].log2_buckets != blank.log2_buckets)
        reg_write(desc_reg(d, 1), {27'b0, active[d].log2_buckets});
      if (active[d].seed != blank.seed)
        reg_write(desc_reg(d, 2), active[d].seed);
    end
    commit();
    registers();
  endtask

  task automatic start_up(input bit [7:0] used);
    build_tables();
    power_on();
    program_tables(used);
    enable(1);
  endtask

  // Write every word of the chosen descriptors and commit them, then let the load pass every port
  task automatic load_descriptors(input descriptor_t set [8], input bit [7:0] chosen);
    for (int d = 0; d < 8; d++)
      if (chosen[d]) begin
        active[d] = set[d];
        program_descriptor(d, set[d]);
      end
    previous = active;
    commit();
    registers();
    run(COMMIT_CYCLES);
  endtask

  //--------------------------------------------------------------------------
  // Directed cases
  //--------------------------------------------------------------------------
  localparam bit [23:0] TWO_ROOT = 24'hB4_0000;
  localparam bit [23:0] THREE_ROOT = 24'hB8_0000;

  task automatic check_reset_registers();
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_CTRL, 0, 32'h1, "CTRL");
    reg_expect(REG_COMMIT, 0, 32'h1, "COMMIT");
    reg_expect(REG_BANK_TIME, 28, 32'h3F, "BANK_TIME");
    reg_expect(REG_ALLOWANCE, 30, 32'h1FF, "ALLOWANCE");
    reg_expect(REG_RESULT_LIMIT, 32'h2222_2222, '1, "RESULT_LIMIT");
    for (int d = 0; d < 8; d++) begin
      reg_expect(desc_reg(d, 0), 0, 32'h80FF_FFFF, $sformatf("DESC%0d_BASE", d));
      reg_expect(desc_reg(d, 1), 4, 32'h1F, $sformatf("DESC%0d_BUCKETS", d));
      reg_expect(desc_reg(d, 2), 32'hFFFF_FFFF, '1, $sformatf("DESC%0d_SEED", d));
    end
    for (int q = 0; q < 8; q += 7) begin
      reg_expect(part_reg(q, W_STATUS), 0, 32'hF, $sformatf("partition %0d STATUS", q));
      reg_expect(part_reg(q, W_BIST_STATUS), 0, 32'hF7, $sformatf("partition %0d BIST_STATUS", q));
      for (int w = W_ISSUED_W; w <= W_ORDER; w++)
        reg_expect(part_reg(q, w), 0, '1, $sformatf("partition %0d word %0d", q, w));
      reg_expect(part_reg(q, W_OCCUPANCY), 0, 32'h3F3F, $sformatf("partition %0d OCCUPANCY", q));
      reg_expect(part_reg(q, W_BANK_TIME), 28, 32'h3F, $sformatf("partition %0d BANK_TIME", q));
      reg_expect(part_reg(q, W_RESULT_LIMIT), 32'h2222_2222, '1, $sformatf("partition %0d RESULT_LIMIT", q));
    end
    registers();
    progress("reset values read");
  endtask

  task automatic check_register_access();
    bit [31:0] value;

    // undefined addresses and other sizes
    reg_error(0, 32'h018, 3'd2, "read of an undefined address");
    reg_error(1, 32'h018, 3'd2, "write to an undefined address");
    reg_error(0, 32'h200, 3'd2, "read of an undefined address");
    reg_error(0, part_reg(3, 11), 3'd2, "read of an undefined partition word");
    reg_error(1, part_reg(7, 15), 3'd2, "write to an undefined partition word");
    reg_error(0, 32'hC00, 3'd2, "read past the partitions");
    reg_error(0, REG_ID, 3'd0, "byte read");
    reg_error(1, REG_CTRL, 3'd1, "halfword write");
    reg_expect(REG_CTRL, 0, 32'h1, "CTRL after a refused halfword write");

    // read back what was written
    value = rnd(0);
    reg_write(desc_reg(7, 2), value);
    reg_expect(desc_reg(7, 2), value, '1, "DESC7_SEED");
    reg_write(desc_reg(7, 0), 32'h8012_3456);
    reg_expect(desc_reg(7, 0), 32'h8012_3456, 32'h80FF_FFFF, "DESC7_BASE");
    reg_write(desc_reg(7, 1), 17);
    reg_expect(desc_reg(7, 1), 17, 32'h1F, "DESC7_BUCKETS");
    reg_write(REG_ALLOWANCE, 17);
    reg_expect(REG_ALLOWANCE, 17, 32'h1FF, "ALLOWANCE");
    reg_write(REG_ALLOWANCE, 30);
    reg_write(REG_BANK_TIME, 33);
    reg_expect(REG_BANK_TIME, 33, 32'h3F, "BANK_TIME");
    for (int q = 0; q < 8; q += 3)
      reg_expect(part_reg(q, W_BANK_TIME), 33, 32'h3F, $sformatf("partition %0d BANK_TIME copy", q));
    reg_write(REG_BANK_TIME, 28);
    reg_write(REG_RESULT_LIMIT, 32'h1212_1212);
    reg_expect(REG_RESULT_LIMIT, 32'h1212_1212, '1, "RESULT_LIMIT");
    for (int q = 1; q < 8; q += 3)
      reg_expect(part_reg(q, W_RESULT_LIMIT), 32'h1212_1212, '1, $sformatf("partition %0d RESULT_LIMIT copy", q));
    reg_write(part_reg(5, W_RESULT_LIMIT), 32'h2121_2121);
    reg_expect(part_reg(5, W_RESULT_LIMIT), 32'h2121_2121, '1, "partition 5 RESULT_LIMIT written alone");
    reg_expect(part_reg(4, W_RESULT_LIMIT), 32'h1212_1212, '1, "partition 4 RESULT_LIMIT beside it");
    reg_write(REG_RESULT_LIMIT, 32'h2222_2222);
    reg_expect(part_reg(5, W_RESULT_LIMIT), 32'h2222_2222, '1, "partition 5 RESULT_LIMIT after a top write");
    reg_write(part_reg(2, W_STATUS), 32'hF);
    reg_expect(part_reg(2, W_STATUS), 0, 32'hF, "STATUS after clearing nothing");
    reg_expect(REG_COMMIT, 0, 32'h1, "COMMIT reads 0");
    registers();
    progress("register access checked");
  endtask

  // Lookups wait at the ports until the enable is set
  task automatic check_enable_gate();
    for (int p = 0; p < PORTS; p++)
      send(p, hash_keys[0][p], 0, p);
    run(150);
    for (int p = 0; p < PORTS; p++)
      if (port_accepted[p] != 0)
        fail($sformatf("port %0d took a lookup before CTRL.enable was set", p));
    enable(1);
    drain("first lookups after enable");
  endtask

  // DR-01: two keys that differ only in key[127:112] and share a bucket
  task automatic directed_key_width();
    descriptor_t d;
    bit [127:0]  k1;
    bit [127:0]  k2;
    bit [127:0]  k2_review;
    bit [31:0]   bucket1;
    d = hash_desc(24'h07_0000, 12, 32'hFFFF_FFFF);
    k1 = 128'h0002_0102_0304_0506_0708_090a_0b0c_0d0e;
    k2_review = 128'h0100_0102_0304_0506_0708_090a_0b0c_0d0e;
    bucket1 = bucket_of(d, k1);
    k2 = 0;
    for (int top = 0; top < 65536; top++) begin
      bit [127:0] key;
      key = {16'(top), k1[111:0]};
      if (key != k1 && bucket_of(d, key) == bucket1) begin
        k2 = key;
        break;
      end
    end
    $display("DR-01: K1 %032h bucket %03h, K2 %032h bucket %03h, review K2 bucket %03h",
             k1, bucket1, k2, bucket_of(d, k2), bucket_of(d, k2_review));
    program_descriptor(2, d);
    commit();
    registers();
    run(COMMIT_CYCLES);
    active[2] = d;
    previous[2] = d;
    hash_insert(d, k1, 30'h0123_4567, 1, 0);
    expect_reference(d, k1, 0, STATUS_HIT, 30'h0123_4567, "K1");
    expect_reference(d, k2, 0, STATUS_MISS, 0, "K2");
    send(0, k1, 0, 2);
    send(0, k2, 0, 2);
    send(1, k2_review, 0, 2);
    drain("DR-01 with K1 installed");
    hash_insert(d, k2, 30'h0765_4321, 1, 0);
    expect_reference(d, k2, 0, STATUS_HIT, 30'h0765_4321, "K2 installed");
    send(2, k2, 0, 2);
    send(3, k1, 0, 2);
    drain("DR-01 with K1 and K2 installed");
    program_descriptor(2, table_desc[2]);
    commit();
    registers();
    run(COMMIT_CYCLES);
    active[2] = table_desc[2];
    previous[2] = table_desc[2];
  endtask

  // Index wraps, the deepest trie walk, the ignored type bits, duplicate ids, the widest bucket count
  task automatic directed_formats();
    trie_shape_t shape;
    int          wraps;
    Lookup       first;
    Lookup       second;

    // hash base that wraps past 2**24
    wraps = 0;
    for (int i = 0; i < 40; i++) begin
      bit [127:0] key;
      key = hash_keys[6][i];
      if ((bucket_of(table_desc[6], key) >> 4) >= 8)
        wraps++;
      send(i % PORTS, key, 0, 6);
    end
    $display("hash wrap: %0d of 40 keys index past 2**24", wraps);

    // trie root that wraps
    shape.external_pct = 50;
    shape.internal_pct = 20;
    trie_shape[WRAP_ROOT] = shape;
    for (int i = 0; i < 8; i++) begin
      bit [127:0] key;
      key = rnd128(0);
      key[127:116] = 12'h090 + 12'(i);
      send(i, key, WRAP_ROOT, 4);
    end

    // widest bucket count and ignored type bits
    for (int i = 0; i < 24; i++)
      send(i % PORTS, hash_keys[7][i], rnd(0), {5'(rnd(0)), 3'd7});
    for (int i = 0; i < 16; i++)
      send(i % PORTS, hash_keys[3][i], rnd(0), {5'b10110, 3'd3});
    drain("wraps, type bits and widest table");

    // two lookups with one id on one port
    first = make_lookup(4, hash_keys[3][20], 0, 3, 0);
    second = make_lookup(4, hash_keys[3][21], 0, 3, 0);
    second.id = first.id;
    port_queue[4].push_back(first);
    port_queue[4].push_back(second);
    first = make_lookup(5, hash_keys[3][22], 0, 3, 0);
    second = make_lookup(5, rnd128(0), 0, 3, 0);
    second.id = first.id;
    port_queue[5].push_back(first);
    port_queue[5].push_back(second);
    drain("duplicate ids");
  endtask

  // The last trie node at offset 124 tries prefix lengths 0 to 4 only and ignores its external bitmap
  task automatic directed_last_stride();
    for (int variant = 0; variant < 3; variant++) begin
      bit [127:0] key;
      bit [1:0]   status;
      bit [29:0]  value;
      int         vault;
      int         accesses;
      bit [255:0] data;
      bit [23:0]  path [$];
      int         spare [3];
      spare = '{8, 10, 14};
      key = rnd128(0);
      key[115:112] = 4'(spare[variant]);
      reference(table_desc[4], key, deep_root, 1, 0, status, value, vault, accesses);
      path = last_path;
      if (accesses != 19)
        fail($sformatf("bench: deep trie walk of %0d nodes, meant 19", accesses));
      for (int i = 0; i < path.size(); i++) begin
        data = node_read(vault, path[i]);
        data[62:0] = 0;
        node_memory[vault][path[i]] = data;
      end
      data = node_read(vault, path[18]);
      data[126:63] = '1;
      case (variant)
        0: data[62:31] = '1;
        1: begin
          data[15 + int'(key[3:0])] = 1;
          data[3:0] = 4'hF;
        end
        default: data[0] = 1;
      endcase
      node_memory[vault][path[18]] = data;
      reference(table_desc[4], key, deep_root, 0, 0, status, value, vault, accesses);
      $display("offset 124 case %0d: vault %0d, status %0d, value %08h", variant, vault, status, value);
      if ((variant == 0) != (status == STATUS_MISS))
        fail("bench: offset 124 reference disagrees with its case");
      send(variant, key, deep_root, 5);
    end
  endtask

  // A follow-on issues within 6 cycles of its node's first flit when nothing else competes
  task automatic directed_follow_on();
    bit [127:0] keys [4];
    bit [23:0]  roots [4];
    int         kinds [4];
    int         vaults [4];
    int         found;
    int         worst;

    // two deep trie walks and two hash chains, each in a partition of its own
    keys[0] = rnd128(0);
    keys[0][115:112] = 4'd1;
    keys[1] = rnd128(0);
    keys[1][115:112] = 4'd6;
    roots[0] = deep_root;
    roots[1] = deep_root;
    kinds[0] = 4;
    kinds[1] = 5;
    vaults[0] = 1;
    vaults[1] = 6;
    found = 2;
    for (int i = 0; i < hash_keys[3].size(); i++) begin
      bit [1:0]  status;
      bit [29:0] value;
      int        vault;
      int        accesses;
      bit        clash;
      if (found == 4)
        break;
      reference(table_desc[3], hash_keys[3][i], 0, 0, 0, status, value, vault, accesses);
      // partitions 4, 5 and 7 carry the offset 124 walks meanwhile
      clash = vault / 2 == 4 || vault / 2 == 5 || vault / 2 == 7;
      for (int j = 0; j < found; j++)
        if (vaults[j] / 2 == vault / 2)
          clash = 1;
      if (accesses >= 3 && !clash) begin
        keys[found] = hash_keys[3][i];
        roots[found] = 0;
        kinds[found] = 3;
        vaults[found] = vault;
        found++;
      end
    end
    if (found < 4)
      fail("bench: no hash chains of three nodes for the follow-on case");

    clear_logs();
    vault_logging = 1;
    for (int i = 0; i < found; i++)
      send(3 + i, keys[i], roots[i], kinds[i]);
    drain("follow-on timing and offset 124");
    vault_logging = 0;

    worst = 0;
    for (int i = 0; i < found; i++) begin
      int v;
      v = vaults[i];
      for (int r = 1; r < request_log_time[v].size(); r++) begin
        longint flit_at;
        flit_at = -1;
        for (int f = 0; f < first_log_time[v].size(); f++)
          if (first_log_tag[v][f] == request_log_tag[v][r] && first_log_time[v][f] < request_log_time[v][r])
            flit_at = first_log_time[v][f];
        if (flit_at < 0)
          fail($sformatf("follow-on: vault %0d request %0d has no earlier node for tag %0d", v, r, request_log_tag[v][r]));
        else begin
          int delay;
          delay = int'(request_log_time[v][r] - flit_at);
          if (delay > worst)
            worst = delay;
          // eligible by cycle 6, then one cycle in the issue register
          if (delay > 7)
            fail($sformatf("follow-on: vault %0d node %06h requested %0d cycles after the first flit of its parent, limit 6 plus the issue register",
                           v, request_log_node[v][r], delay));
        end
      end
      $display("follow-on: vault %0d made %0d requests", v, request_log_time[v].size());
    end
    $display("follow-on: longest first flit to follow-on request %0d cycles", worst);
  endtask

  // Issues to one bank keep exactly BANK_TIME apart, and a younger request on a free bank goes ahead
  task automatic directed_bank_time();
    int          times [2];
    trie_shape_t shape;
    shape.external_pct = 0;
    shape.internal_pct = 10;
    trie_shape[LEAF_ROOT] = shape;
    times = '{10, 63};
    foreach (times[t]) begin
      int         count;
      longint     bank9_at;
      longint     bank5 [$];
      set_bank_time(times[t]);
      registers();
      count = times[t] == 63 ? 4 : 8;
      clear_logs();
      vault_logging = 1;
      for (int i = 0; i < count; i++) begin
        send(0, leaf_key(3, 5, 16 * t + i), LEAF_ROOT, 4);
        if (i == 1)
          send(0, leaf_key(3, 9, 16 * t + i), LEAF_ROOT, 4);
      end
      drain($sformatf("bank time %0d", times[t]));
      vault_logging = 0;
      bank9_at = -1;
      for (int r = 0; r < request_log_time[3].size(); r++)
        if (request_log_node[3][r][3:0] == 4'd5)
          bank5.push_back(request_log_time[3][r]);
        else
          bank9_at = request_log_time[3][r];
      if (bank5.size() != count || bank9_at < 0)
        fail($sformatf("bank time %0d: %0d requests to bank 5, bank 9 seen %0d", times[t], bank5.size(), bank9_at >= 0));
      else begin
        // the older bank 9 request takes one issue slot when the bank time is shorter than two
        for (int k = 2; k < count; k++) begin
          longint gap;
          gap = times[t];
          if (gap < 2 && bank9_at > bank5[k - 1] && bank9_at < bank5[k])
            gap = 2;
          if (bank5[k] - bank5[k - 1] != gap)
            fail($sformatf("bank time %0d: issues %0d and %0d to one bank are %0d cycles apart, meant %0d", times[t], k - 1, k,
                           bank5[k] - bank5[k - 1], gap));
        end
        if (times[t] > 2 ? bank9_at > bank5[1] : bank9_at > bank5[2])
          fail($sformatf("bank time %0d: the request on a free bank waited behind a busy bank", times[t]));
        $display("bank time %0d: issues to bank 5 at %0d, %0d, %0d ..., bank 9 at %0d", times[t],
                 bank5[0], bank5[1], bank5[2], bank9_at);
      end
    end
    set_bank_time(28);
    registers();
  endtask

  // With credits held back, queued requests on free banks leave in the order they came, back to back
  task automatic directed_age_order();
    int     banks [16];
    longint start_count;
    banks = '{7, 2, 11, 9, 0, 15, 12, 5, 8, 3, 14, 6, 1, 10, 13, 4};
    vault_credit_hold[6] = 1;
    start_count = vault_issued[6];
    for (int i = 0; i < 32; i++)
      send(1, leaf_key(6, i % 16, 64 + i), LEAF_ROOT, 4);
    for (int n = 0; n < 200 && vault_issued[6] - start_count < 32; n++)
      run(5);
    if (vault_issued[6] - start_count != 32)
      fail($sformatf("age order: %0d of 32 requests issued on the returned credits", vault_issued[6] - start_count));
    run(20);
    clear_logs();
    vault_logging = 1;
    for (int i = 0; i < 16; i++)
      send(1, leaf_key(6, banks[i], 128 + i), LEAF_ROOT, 4);
    run(120);
    if (vault_issued[6] - start_count != 32)
      fail("age order: a request issued with no credit left");
    vault_credit_hold[6] = 0;
    drain("age order");
    vault_logging = 0;
    if (request_log_time[6].size() != 16)
      fail($sformatf("age order: %0d requests seen, meant 16", request_log_time[6].size()));
    else begin
      for (int i = 0; i < 16; i++)
        if (request_log_node[6][i] != LEAF_ROOT + 24'({8'(128 + i), 4'(banks[i])}))
          fail($sformatf("age order: request %0d went to node %06h, the oldest was node %06h", i,
                         request_log_node[6][i], LEAF_ROOT + 24'({8'(128 + i), 4'(banks[i])})));
      // one credit a cycle, so one issue a cycle
      if (request_log_time[6][15] - request_log_time[6][0] != 15)
        fail($sformatf("age order: 16 requests on free banks and one credit a cycle took %0d cycles, meant 15",
                       request_log_time[6][15] - request_log_time[6][0]));
      $display("age order: 16 requests from cycle %0d to %0d", request_log_time[6][0], request_log_time[6][15]);
    end
  endtask

  // A trie key of three nodes in vault 0 whose best match is set in its first node only
  function automatic bit [127:0] three_node_key(int index);
    bit [127:0] key;
    bit [127:0] flit0;
    bit [127:0] flit1;
    bit [23:0]  node;
    key = rnd128(0);
    key[127:120] = 8'(index);
    key[119:116] = 4'(index);
    key[115:112] = 0;
    node = THREE_ROOT + 24'({8'(index), 4'(index)});
    for (int level = 0; level < 3; level++) begin
      bit [23:0] child_base;
      child_base = 24'h76_0000 + 24'(index * 256 + level * 64);
      flit0 = 0;
      flit0[0] = level == 0;
      flit0[126:63] = level < 2 ? '1 : '0;
      flit1 = rnd128(0);
      flit1[23:0] = child_base;
      flit1[47:24] = 24'(rnd_range(0, 0, 24'hFF_FF00));
      node_write(0, node, flit0, flit1);
      node = child_base + 24'(key[111 - 6 * level -: 6]);
    end
    return key;
  endfunction

  // Model case: new lookups parked while the pending list is nearly full, and replayed once each
  task automatic directed_parked_replay();
    longint start_count;
    vault_credit_hold[0] = 1;
    start_count = vault_issued[0];
    for (int i = 0; i < 32; i++)
      send(i % 4, leaf_key(0, i % 16, 64 + i), LEAF_ROOT, 4);
    for (int n = 0; n < 200 && vault_issued[0] - start_count < 32; n++)
      run(5);
    run(20);
    clear_logs();
    vault_logging = 1;
    for (int i = 0; i < 40; i++)
      send(i % 4, leaf_key(0, i % 16, 100 + i), LEAF_ROOT, 4);
    for (int i = 0; i < 3; i++)
      send(4 + i, three_node_key(i), THREE_ROOT, 4);
    run(80);
    if (vault_issued[0] - start_count != 32)
      fail("parked replay: a request issued with no credit left");
    vault_credit_hold[0] = 0;
    drain("parked replay");
    vault_logging = 0;
    if (request_log_time[0].size() != 49)
      fail($sformatf("parked replay: %0d node requests for 40 leaves and three walks of three nodes, meant 49",
                     request_log_time[0].size()));
    reg_expect(part_reg(0, W_STATUS), 0, 32'hF, "parked replay: STATUS");
    registers();
  endtask

  // Context reads of tags whose write-back still waits in the write buffer, in every vault at once.
  // One-access hash lookups keep each context SRAM busy with their admission writes and node reads,
  // while the link answers at once and sends the newest node first, so a walk's next node can come
  // back before its written-back context has left the buffer.
  task automatic directed_write_buffer();
    int sent [VAULTS];
    int total;
    latency = 0;
    jitter = 0;
    newest_first = 1;
    // six walks a vault, twelve in the vaults of partition 0
    for (int i = 0; i < 7 * VAULTS; i++) begin
      bit [127:0] key;
      key = rnd128(0);
      key[115:112] = i < 6 * VAULTS ? 4'(i % VAULTS) : 4'(i % 2);
      send(i % PORTS, key, deep_root, 4);
    end
    sent = '{default: 0};
    total = 0;
    while (total < 48 * VAULTS) begin
      bit [127:0] key;
      bit [31:0]  bucket;
      key = rnd128(0);
      bucket = bucket_of(table_desc[1], key);
      if (sent[bucket[3:0]] < 48) begin
        send(total % PORTS, key, 0, 1);
        sent[bucket[3:0]]++;
        total++;
      end
    end
    drain("write buffer bypass");
    newest_first = 0;
    latency = DIRECTED_LATENCY;
    jitter = 16;
  endtask

  // A trie key in vault 12 whose walk reads five nodes, each of which sets a new best match
  localparam bit [23:0] FIVE_ROOT = 24'h6C_0000;

  function automatic bit [127:0] five_node_key(int index);
    bit [127:0] key;
    bit [127:0] flit0;
    bit [127:0] flit1;
    bit [23:0]  node;
    key = rnd128(0);
    key[127:116] = 12'(index);
    key[115:112] = 4'd12;
    node = FIVE_ROOT + 24'(index);
    for (int level = 0; level < 5; level++) begin
      bit [23:0] child_base;
      child_base = 24'h68_0000 + 24'(index * 512 + level * 64);
      flit0 = 0;
      flit0[0] = 1;
      flit0[126:63] = level < 4 ? '1 : '0;
      flit1 = rnd128(0);
      flit1[23:0] = child_base;
      flit1[47:24] = 24'(rnd_range(0, 0, 24'hFF_FF00));
      node_write(12, node, flit0, flit1);
      node = child_base + 24'(key[111 - 6 * level -: 6]);
    end
    return key;
  endfunction

  // The context write buffer of a vault fills to its four words only when a parked lookup is read
  // back in a gap between write-backs. Walks of five nodes and one-access hash lookups crowd the
  // west vault of partition 6, whose credits are held for 60 cycles in every 110, so that follow-ons
  // park and are replayed while the link returns nodes close together. A write-back lost from the
  // buffer leaves a walk with the context of its node before, which gives a wrong result, since
  // every node sets a new best match.
  task automatic directed_write_buffer_full();
    localparam int VAULT = 12;
    int walks;
    int hashes;
    latency = 8;
    jitter = 0;
    link_idle_pct = 20;
    walks = 0;
    for (int i = 0; i < 32; i++) begin
      send(i % PORTS, five_node_key(walks), FIVE_ROOT, 4);
      walks++;
    end
    hashes = 0;
    while (hashes < 80) begin
      bit [127:0] key;
      bit [31:0]  bucket;
      key = rnd128(0);
      bucket = bucket_of(table_desc[1], key);
      if (bucket[3:0] == 4'(VAULT)) begin
        send(hashes % PORTS, key, 0, 1);
        hashes++;
      end
    end

    // Hold the credits twelve times and send 20 more walks each time. The link idles at random,
    // and from the seventh hold on also after every four nodes, at two latencies.
    for (int hold = 0; hold < 12; hold++) begin
      if (hold >= 6) begin
        link_idle_pct = 10;
        link_burst[VAULT] = 4;
        latency = hold % 2 == 0 ? 8 : 16;
      end
      run(50);
      vault_credit_hold[VAULT] = 1;
      for (int i = 0; i < 20; i++) begin
        send(i % PORTS, five_node_key(walks), FIVE_ROOT, 4);
        walks++;
      end
      run(60);
      vault_credit_hold[VAULT] = 0;
    end
    link_burst[VAULT] = 0;
    drain($sformatf("write buffer full, %0d walks and %0d hash lookups in vault %0d", walks, hashes, VAULT));
    link_idle_pct = 0;
    latency = DIRECTED_LATENCY;
    jitter = 16;
  endtask

  // A free queue entry takes the oldest pending request whose bank has no queue entry. With credits
  // held, each vault of partition 0 gets a full queue on seven banks, then seven pending requests on
  // those banks and one on a free bank. The first issue frees one entry, which must take the request
  // on the free bank, so that it issues before any bank is issued a second time.
  task automatic directed_fill_order();
    int     fillers [7];
    longint start_count [2];
    fillers = '{2, 4, 6, 8, 10, 12, 14};
    for (int v = 0; v < 2; v++) begin
      vault_credit_hold[v] = 1;
      start_count[v] = vault_issued[v];
      for (int i = 0; i < 32; i++)
        send((i + 4 * v) % PORTS, leaf_key(v, i % 16, 8 + i), LEAF_ROOT, 4);
    end
    for (int n = 0; n < 200 && (vault_issued[0] - start_count[0] < 32 || vault_issued[1] - start_count[1] < 32); n++)
      run(5);
    run(20);
    for (int v = 0; v < 2; v++)
      for (int i = 0; i < 28; i++)
        send((i + v) % PORTS, leaf_key(v, fillers[i % 7], 40 + i), LEAF_ROOT, 4);
    run(100);
    for (int v = 0; v < 2; v++)
      for (int i = 0; i < 7; i++)
        send((2 * i + v) % PORTS, leaf_key(v, fillers[i], 70 + i), LEAF_ROOT, 4);
    run(40);
    for (int v = 0; v < 2; v++)
      send(v, leaf_key(v, 9, 80), LEAF_ROOT, 4);
    run(40);
    clear_logs();
    vault_logging = 1;
    for (int v = 0; v < 2; v++) begin
      if (vault_issued[v] - start_count[v] != 32)
        fail($sformatf("fill order: vault %0d issued %0d requests on the 32 credits it had", v, vault_issued[v] - start_count[v]));
      vault_credit_hold[v] = 0;
    end
    drain("fill order");
    vault_logging = 0;
    for (int v = 0; v < 2; v++) begin
      longint free_at;
      longint repeat_at;
      bit     seen [16];
      free_at = -1;
      repeat_at = -1;
      seen = '{default: 0};
      for (int r = 0; r < request_log_time[v].size(); r++) begin
        int bank;
        bank = int'(request_log_node[v][r][3:0]);
        if (bank == 9 && free_at < 0)
          free_at = request_log_time[v][r];
        if (bank != 9 && seen[bank] && repeat_at < 0)
          repeat_at = request_log_time[v][r];
        seen[bank] = 1;
      end
      if (free_at < 0 || repeat_at < 0 || free_at > repeat_at)
        fail($sformatf("fill order: vault %0d issued the request on the free bank at cycle %0d, a bank's second request at %0d",
                       v, free_at, repeat_at));
      else
        $display("fill order: vault %0d issued the request on the free bank at cycle %0d, the first second request at %0d",
                 v, free_at, repeat_at);
    end
  endtask

  // Wait until a vault has issued a number of requests, or for a limit of cycles
  task automatic wait_issued(input int v, input longint count, input int limit);
    for (int n = 0; n < limit && vault_issued[v] < count; n++)
      run(1);
  endtask

  // The pick from the pending list passes over a request whose bank is queued, also deep in the list
  // and also when that bank's one queued request lies in a later queue entry. With credits held, the
  // east vault of partition 2 gets 28 queue entries and 12 pending requests on bank 2, then one on
  // bank 7 in list entry 12. The west vault gets bank 15 in queue entries 0 and 12, bank 11 in entry 2
  // and bank 2 elsewhere, with two pending requests on bank 2. Credits are then let out one at a time,
  // so that every issue frees one entry while the other queued banks stay busy on a bank time of 63.
  // The east vault must issue the bank 7 request right after its first issue. The west vault issues
  // banks 15 and 2, then gets pending requests on bank 15 and bank 7, and must issue the bank 7 one
  // right after bank 11: bank 15 still has queue entry 12, so its pending request may not take the
  // entry that bank 11 frees.
  task automatic directed_fill_deep();
    localparam int WEST = 4;
    localparam int EAST = 5;
    int     west_banks [28];
    int     expect_west [4];
    longint start_west;
    longint start_east;
    longint first_at;

    // use up the credits that the vaults hold, with the links keeping their returns
    reg_write(REG_ALLOWANCE, 48);
    registers();
    for (int v = WEST; v <= EAST; v++) begin
      vault_credit_hold[v] = 1;
      for (int i = 0; i < 32; i++)
        send(2, leaf_key(v, i % 16, 100 + i), LEAF_ROOT, 4);
    end
    drain("deep fill: stored credits used");

    // fill the queues and lists on held credits, on a bank time that outlasts the checks
    set_bank_time(63);
    registers();
    west_banks = '{default: 2};
    west_banks[0] = 15;
    west_banks[2] = 11;
    west_banks[12] = 15;
    for (int i = 0; i < 28; i++) begin
      send(2, leaf_key(WEST, west_banks[i], 140 + i), LEAF_ROOT, 4);
      send(2, leaf_key(EAST, 2, 140 + i), LEAF_ROOT, 4);
    end
    for (int i = 0; i < 12; i++) begin
      if (i < 2)
        send(2, leaf_key(WEST, 2, 170 + i), LEAF_ROOT, 4);
      send(2, leaf_key(EAST, 2, 170 + i), LEAF_ROOT, 4);
    end
    send(2, leaf_key(EAST, 7, 200), LEAF_ROOT, 4);
    run(200);
    reg_expect(part_reg(2, W_OCCUPANCY), 32'h1C1C, 32'h3F3F, "deep fill: partition 2 OCCUPANCY with credits held");
    registers();

    // two credits to the west vault, one to the east vault, then one more to the east vault
    clear_logs();
    vault_logging = 1;
    start_west = vault_issued[WEST];
    start_east = vault_issued[EAST];
    vault_credit_grant[WEST] = 2;
    vault_credit_grant[EAST] = 1;
    wait_issued(EAST, start_east + 1, 20);
    vault_credit_grant[EAST] = 1;
    wait_issued(WEST, start_west + 2, 20);
    first_at = core_cycle;

    // pending requests on bank 15 and bank 7 reach the west list, then two credits one at a time
    send(2, leaf_key(WEST, 15, 210), LEAF_ROOT, 4);
    send(2, leaf_key(WEST, 7, 211), LEAF_ROOT, 4);
    run(30);
    vault_credit_grant[WEST] = 1;
    wait_issued(WEST, start_west + 3, 20);
    run(4);
    vault_credit_grant[WEST] = 1;
    run(12);
    vault_logging = 0;
    $display("deep fill: west vault credits out by cycle %0d, %0d cycles after its second issue", core_cycle, core_cycle - first_at);

    // the request on the free bank goes next in both vaults
    if (request_log_node[EAST].size() != 2 || request_log_node[EAST][1][3:0] != 4'd7)
      fail($sformatf("deep fill: east vault issued %0d requests on two credits, the second to bank %0d, meant bank 7 from list entry 12",
                     request_log_node[EAST].size(), request_log_node[EAST].size() > 1 ? int'(request_log_node[EAST][1][3:0]) : -1));
    expect_west = '{15, 2, 11, 7};
    if (request_log_node[WEST].size() != 4)
      fail($sformatf("deep fill: west vault issued %0d requests on four credits", request_log_node[WEST].size()));
    else
      for (int r = 0; r < 4; r++)
        if (request_log_node[WEST][r][3:0] != 4'(expect_west[r]))
          fail($sformatf("deep fill: west vault request %0d went to bank %0d, meant bank %0d", r,
                         request_log_node[WEST][r][3:0], expect_west[r]));
    if (request_log_node[WEST].size() == 4 && request_log_node[EAST].size() == 2)
      $display("deep fill: east banks %0d %0d, west banks %0d %0d %0d %0d", request_log_node[EAST][0][3:0],
               request_log_node[EAST][1][3:0], request_log_node[WEST][0][3:0], request_log_node[WEST][1][3:0],
               request_log_node[WEST][2][3:0], request_log_node[WEST][3][3:0]);

    // drain on a short bank time, and restore it once the vaults are idle
    set_bank_time(2);
    registers();
    vault_credit_hold[WEST] = 0;
    vault_credit_hold[EAST] = 0;
    drain("deep fill");
    set_bank_time(28);
    reg_write(REG_ALLOWANCE, 30);
    registers();
  endtask

  // Admission takes the lowest free tag, and a parked result leaves from anywhere in its parked map.
  // In the east vault of partition 3, 152 lookups of port 3 hold tags 0 to 151 on a link latency that
  // outlasts the case. The next three lookups take tags 152 (port 0, whose result limit is 0 here, so
  // its result parks), 153 and 154. Once 153 and 154 are free again, tag 152 is the one parked tag,
  // and it must reach port 0 as soon as the partition gets result credits for that port.
  task automatic directed_tag_map();
    localparam int VAULT = 7;
    longint start_count;
    longint results [PORTS];
    longint raised_at;
    int     ports [3];
    bit     seen [256];
    int     wrong;
    reg_write(REG_ALLOWANCE, 160);
    reg_write(part_reg(3, W_RESULT_LIMIT), 32'h2222_8220);
    registers();
    start_count = vault_issued[VAULT];
    clear_logs();
    vault_logging = 1;

    // hold tags 0 to 151
    latency = 480;
    for (int i = 0; i < 152; i++)
      send(3, leaf_key(VAULT, i % 16, 16 + i / 16), LEAF_ROOT, 4);
    wait_issued(VAULT, start_count + 152, 600);
    latency = DIRECTED_LATENCY;

    // take tags 152, 153 and 154, one lookup at a time
    ports = '{0, 3, 6};
    for (int p = 0; p < PORTS; p++)
      results[p] = port_results[p];
    for (int k = 0; k < 3; k++) begin
      send(ports[k], leaf_key(VAULT, 4 + k, 60 + k), LEAF_ROOT, 4);
      wait_issued(VAULT, start_count + 153 + k, 100);
    end
    vault_logging = 0;
    if (request_log_tag[VAULT].size() != 155)
      fail($sformatf("tag map: %0d requests for 155 lookups", request_log_tag[VAULT].size()));
    else begin
      seen = '{default: 0};
      wrong = 0;
      for (int r = 0; r < 152; r++) begin
        if (request_log_tag[VAULT][r] >= 152 || seen[request_log_tag[VAULT][r]])
          wrong++;
        seen[request_log_tag[VAULT][r]] = 1;
      end
      if (wrong > 0)
        fail($sformatf("tag map: the first 152 lookups took %0d tags outside 0 to 151 or twice", wrong));
      for (int k = 0; k < 3; k++)
        if (request_log_tag[VAULT][152 + k] != 8'(152 + k))
          fail($sformatf("tag map: the lookup of port %0d took tag %0d, the lowest free tag was %0d", ports[k],
                         request_log_tag[VAULT][152 + k], 152 + k));
      $display("tag map: the last three lookups took tags %0d, %0d and %0d", request_log_tag[VAULT][152],
               request_log_tag[VAULT][153], request_log_tag[VAULT][154]);
    end

    // tags 153 and 154 come free with their results, tag 152 stays parked
    for (int n = 0; n < 150 && (port_results[3] == results[3] || port_results[6] == results[6]); n++)
      run(1);
    run(20);
    if (port_results[3] - results[3] != 1 || port_results[6] - results[6] != 1 || port_results[0] != results[0])
      fail($sformatf("tag map: ports 0, 3 and 6 got %0d, %0d and %0d results, meant 0, 1 and 1", port_results[0] - results[0],
                     port_results[3] - results[3], port_results[6] - results[6]));

    // credits for port 0 release the parked tag
    raised_at = core_cycle;
    reg_write(part_reg(3, W_RESULT_LIMIT), 32'h2222_8222);
    registers();
    for (int n = 0; n < 150 && port_results[0] == results[0]; n++)
      run(1);
    if (port_results[0] == results[0])
      fail($sformatf("tag map: the parked result of tag 152 did not reach port 0 within %0d cycles of the write that gave its credits",
                     core_cycle - raised_at));
    else
      $display("tag map: the parked result of tag 152 reached port 0 %0d cycles after the write that gave its credits began",
               core_cycle - raised_at);
    drain("tag map");
    reg_write(part_reg(3, W_RESULT_LIMIT), 32'h2222_2222);
    reg_write(REG_ALLOWANCE, 30);
    registers();
  endtask

  // Every port stops at its allowance for one vault, and another port goes on. An allowance lowered
  // below the lookups in flight holds the port until its count falls below the new value, so results
  // let out one at a time bring in no new lookup before that.
  task automatic directed_allowance();
    longint taken [PORTS];
    longint results [PORTS];
    longint results4;
    reg_write(REG_ALLOWANCE, 6);
    registers();
    for (int p = 0; p < PORTS; p++) begin
      port_stall[p] = p != 4;
      taken[p] = port_accepted[p];
    end
    results4 = port_results[4];
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 12; i++)
        if (p != 4)
          send(p, leaf_key(9, (p + i) % 16, 100 + 12 * p + i), LEAF_ROOT, 4);
    for (int i = 0; i < 4; i++)
      send(4, leaf_key(9, 8 + i, 196 + i), LEAF_ROOT, 4);
    run(250);

    // six lookups in flight, one more in the ingress register and one in the port register
    for (int p = 0; p < PORTS; p++)
      if (p != 4 && port_accepted[p] - taken[p] != 8)
        fail($sformatf("allowance 6: port %0d took %0d lookups for one vault with its results held, meant 8",
                       p, port_accepted[p] - taken[p]));
    if (port_results[4] - results4 != 4)
      fail($sformatf("allowance 6: port 4 got %0d of 4 results beside the stalled ports", port_results[4] - results4));

    // then port 4 alone
    port_stall[4] = 1;
    taken[4] = port_accepted[4];
    for (int i = 0; i < 12; i++)
      send(4, leaf_key(9, i, 200 + i), LEAF_ROOT, 4);
    run(100);
    if (port_accepted[4] - taken[4] != 8)
      fail($sformatf("allowance 6: port 4 took %0d lookups for one vault with its results held, meant 8",
                     port_accepted[4] - taken[4]));

    // lower it to 2 and let the results out one at a time: the fifth brings the count below 2
    reg_write(REG_ALLOWANCE, 2);
    registers();
    for (int p = 0; p < PORTS; p++)
      results[p] = port_results[p];
    for (int k = 1; k <= 6; k++) begin
      bit all;
      for (int p = 0; p < PORTS; p++)
        port_release[p] = 1;
      for (int n = 0; n < 40; n++) begin
        all = 1;
        for (int p = 0; p < PORTS; p++)
          if (port_results[p] - results[p] < k)
            all = 0;
        if (all)
          break;
        run(5);
      end
      run(30);
      for (int p = 0; p < PORTS; p++)
        if (port_results[p] - results[p] != k)
          fail($sformatf("allowance 2: port %0d delivered %0d results, %0d let out", p, port_results[p] - results[p], k));
        else if (port_accepted[p] - taken[p] != 8 + (k > 4 ? k - 4 : 0))
          fail($sformatf("allowance 2: port %0d took %0d lookups after %0d of 6 results in flight were delivered, meant %0d",
                         p, port_accepted[p] - taken[p], k, 8 + (k > 4 ? k - 4 : 0)));
    end
    for (int p = 0; p < PORTS; p++) begin
      port_stall[p] = 0;
      port_release[p] = 0;
    end
    drain("allowance");
    reg_write(REG_ALLOWANCE, 30);
    registers();
  endtask

  // Results without a credit park by tag and do not stop admission
  task automatic directed_result_limit();
    longint taken2;
    longint results3;
    reg_write(REG_RESULT_LIMIT, 32'h1111_1111);
    registers();
    port_stall[2] = 1;
    taken2 = port_accepted[2];
    results3 = port_results[3];
    for (int i = 0; i < 20; i++)
      send(2, leaf_key(8 + i % 2, i % 16, i), LEAF_ROOT, 4);
    run(150);
    for (int i = 0; i < 10; i++)
      send(3, leaf_key(8 + i % 2, (i + 5) % 16, 32 + i), LEAF_ROOT, 4);
    run(300);
    if (port_accepted[2] - taken2 != 20)
      fail($sformatf("result limit: stalled port 2 took %0d of 20 lookups", port_accepted[2] - taken2));
    if (port_results[3] - results3 != 10)
      fail($sformatf("result limit: port 3 got %0d of 10 results while port 2 was stalled", port_results[3] - results3));
    port_stall[2] = 0;
    drain("result limit");
    reg_write(REG_RESULT_LIMIT, 32'h2222_2222);
    reg_expect(part_reg(4, W_RESULT_LIMIT), 32'h2222_2222, '1, "partition 4 RESULT_LIMIT restored");
    registers();
  endtask

  // A parked result leaves when its own port's credit returns, though a parked result of a lower port
  // that has no credit comes first in the parked map
  task automatic directed_parked_order();
    longint results0;
    longint results1;
    longint released;
    reg_write(part_reg(0, W_RESULT_LIMIT), 32'h2222_2211);
    registers();
    port_stall[0] = 1;
    port_stall[1] = 1;
    results0 = port_results[0];
    results1 = port_results[1];
    for (int i = 0; i < 3; i++)
      send(0, leaf_key(i % 2, i, 212 + i), LEAF_ROOT, 4);
    run(20);
    for (int i = 0; i < 3; i++)
      send(1, leaf_key(i % 2, 4 + i, 216 + i), LEAF_ROOT, 4);
    run(200);
    port_stall[1] = 0;
    released = core_cycle;
    while (port_results[1] - results1 < 3 && core_cycle - released < 300)
      run(10);
    if (port_results[1] - results1 != 3 || port_results[0] != results0)
      fail($sformatf("parked order: port 1 got %0d of 3 results in %0d cycles beside stalled port 0, port 0 got %0d",
                     port_results[1] - results1, core_cycle - released, port_results[0] - results0));
    else
      $display("parked order: port 1 got its 3 results %0d cycles after its ready rose, port 0 stalled", core_cycle - released);
    port_stall[0] = 0;
    drain("parked order");
    reg_write(part_reg(0, W_RESULT_LIMIT), 32'h2222_2222);
    registers();
  endtask

  // Parked results of ports 2, 4 and 6 leave on their own credits while port 0, whose number differs
  // from theirs in one or two bits, stays stalled with parked results of its own in both vaults
  task automatic directed_parked_ports();
    int     ports [4];
    longint results [4];
    longint released;
    bit     done;
    ports = '{0, 2, 4, 6};
    for (int k = 0; k < 4; k++) begin
      port_stall[ports[k]] = 1;
      results[k] = port_results[ports[k]];
    end

    // two results a port in flight at the reset limit, six parked
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 4; k++)
        send(ports[k], leaf_key(i % 2, (4 * k + i) % 16, 224 + 8 * k + i), LEAF_ROOT, 4);
    run(300);
    for (int k = 0; k < 4; k++)
      if (port_results[ports[k]] != results[k])
        fail($sformatf("parked ports: stalled port %0d took %0d results", ports[k], port_results[ports[k]] - results[k]));

    // release every port but port 0
    for (int k = 1; k < 4; k++)
      port_stall[ports[k]] = 0;
    released = core_cycle;
    done = 0;
    while (!done && core_cycle - released < 1500) begin
      run(10);
      done = 1;
      for (int k = 1; k < 4; k++)
        if (port_results[ports[k]] - results[k] < 8)
          done = 0;
    end
    if (!done || port_results[0] != results[0])
      fail($sformatf("parked ports: ports 2, 4 and 6 got %0d, %0d and %0d of 8 results in %0d cycles beside stalled port 0, port 0 got %0d",
                     port_results[2] - results[1], port_results[4] - results[2], port_results[6] - results[3],
                     core_cycle - released, port_results[0] - results[0]));
    else
      $display("parked ports: ports 2, 4 and 6 got their 8 results %0d cycles after their ready rose, port 0 stalled",
               core_cycle - released);
    port_stall[0] = 0;
    drain("parked ports");
  endtask

  // Context writes of all three kinds meet in every vault while every port holds its results: deep
  // trie walks write their context back at each node, results past the two a port has in flight from
  // each partition park in the context SRAM, and one-access hash lookups write their admission context. On a bank time of 2 the link sends a node
  // in nearly every pair of cycles, and idle link cycles shift the node stream against the pipeline,
  // so that a parked result and the next node's write-back can follow each other while no write
  // drains. The write buffer then fills all four of its entries. Every result is checked once the
  // ports take them again.
  task automatic directed_context_pressure();
    localparam int LOOKUPS = 3000;
    localparam int WALK_PCT = 30;
    int owed;
    set_bank_time(2);
    registers();
    latency = 4;
    jitter = 8;
    link_idle_pct = 20;
    for (int p = 0; p < PORTS; p++)
      port_stall[p] = 1;

    // walks and hash lookups in every vault from every port
    for (int i = 0; i < LOOKUPS; i++) begin
      bit [127:0] key;
      int         port;
      key = rnd128(0);
      key[115:112] = 4'(i % VAULTS);
      port = rnd_range(0, 0, PORTS - 1);
      if (rnd_range(0, 0, 99) < WALK_PCT)
        send(port, key, deep_root, 4);
      else
        send(port, key, 0, 1);
    end
    run(2000);
    owed = total_in_flight();
    $display("cycle %0d: context pressure: %0d lookups owed with every port stalled", core_cycle, owed);

    // take the results
    for (int p = 0; p < PORTS; p++)
      port_stall[p] = 0;
    drain("context pressure");
    link_idle_pct = 0;
    latency = DIRECTED_LATENCY;
    jitter = 16;
    set_bank_time(28);
    registers();
  endtask

  // Flit faults from the vault, one of each kind
  task automatic directed_faults();
    bit [127:0] picks [13];
    inject_t    kinds [13];
    int         position [13];
    int         only_vault [13];
    int         got;
    int         used_node [bit [23:0]];
    bit [31:0]  status;

    kinds = '{INJECT_DUP_NODE, INJECT_DUP_FIRST, INJECT_DUP_SECOND, INJECT_FLIP_TAG, INJECT_DROP_FIRST, INJECT_DROP_SECOND,
              INJECT_ERR_FIRST, INJECT_ERR_SECOND, INJECT_INTERLEAVE, INJECT_INTERLEAVE, INJECT_DROP_FIRST,
              INJECT_DUP_FIRST, INJECT_DUP_SECOND};
    // node on the path that takes the fault: 0 first, 1 middle
    position = '{0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 1, 0, 0};
    // Put the faults on partition 0, west and east, except the late whole node, which needs a vault
    // of its own; the interleaved pair goes to the east vault
    only_vault = '{2, 0, 1, 1, 0, 0, 0, 1, 1, 1, 0, 0, 1};
    got = 0;
    begin
      int interleave_vault;
      int quiet_vault;
      interleave_vault = -1;
      quiet_vault = -1;
      for (int i = 0; i < hash_keys[3].size(); i++) begin
        bit [1:0]  s;
        bit [29:0] value;
        int        vault;
        int        accesses;
        bit        ok;
        if (got == 13)
          break;
        reference(table_desc[3], hash_keys[3][i], 0, 0, 0, s, value, vault, accesses);
        ok = 0;
        case (kinds[got])
          INJECT_DUP_NODE, INJECT_DUP_FIRST, INJECT_DUP_SECOND, INJECT_FLIP_TAG: ok = accesses == 1;
          INJECT_INTERLEAVE: ok = accesses == 1 && (interleave_vault < 0 || vault == interleave_vault);
          default: ok = position[got] == 0 ? accesses >= 2 : accesses >= 3;
        endcase
        foreach (last_path[n])
          if (used_node.exists(last_path[n]))
            ok = 0;
        // the late copy of a whole node needs a vault where no tag is taken again meanwhile
        if (vault == quiet_vault)
          ok = 0;
        if (only_vault[got] >= 0 && vault != only_vault[got])
          ok = 0;
        if (ok) begin
          bit [23:0] node;
          node = last_path[position[got]];
          foreach (last_path[n])
            used_node[last_path[n]] = 1;
          inject_map[vault][node] = kinds[got];
          if (kinds[got] == INJECT_INTERLEAVE)
            interleave_vault = vault;
          if (kinds[got] == INJECT_DUP_NODE)
            quiet_vault = vault;
          picks[got] = hash_keys[3][i];
          $display("fault %0d: kind %0d on vault %0d node %06h of a %0d-node walk", got, kinds[got], vault, node, accesses);
          got++;
        end
      end
    end
    if (got < 13)
      fail($sformatf("bench: only %0d keys found for the fault cases", got));

    for (int i = 0; i < got; i++) begin
      if (kinds[i] == INJECT_INTERLEAVE)
        send(7, picks[i], 0, 3);
      else
        send(i % 7, picks[i], 0, 3);
    end
    drain("flit faults");

    // sticky bits, then clear them
    for (int q = 0; q < 8; q++) begin
      bit [3:0] expect_bits;
      expect_bits = {expect_order[2 * q + 1] > 0, expect_order[2 * q] > 0,
                     expect_stray[2 * q + 1] > 0, expect_stray[2 * q] > 0};
      if (expect_bits == 0 && q != 0)
        continue;
      reg_expect(part_reg(q, W_STATUS), 32'(expect_bits), 32'hF, $sformatf("partition %0d STATUS after faults", q));
      if (q == 0) begin
        // clear bit by bit: a 1 clears its bit, a 0 keeps it, and a write to another word clears nothing
        if (expect_bits != 4'hF)
          fail($sformatf("bench: partition 0 STATUS meant to hold all four bits, expects %01h", expect_bits));
        reg_write(part_reg(0, W_STATUS), 32'h0);
        reg_expect(part_reg(0, W_STATUS), 32'hF, 32'hF, "partition 0 STATUS after writing 0");
        reg_write(part_reg(0, W_BIST_CTRL), 32'hE);
        reg_write(part_reg(0, W_BANK_TIME), 32'd28);
        reg_expect(part_reg(0, W_STATUS), 32'hF, 32'hF, "partition 0 STATUS after writes to other words");
        reg_expect(part_reg(0, W_BIST_STATUS), 0, 32'hF7, "partition 0 BIST_STATUS after a BIST_CTRL write of 0 to bit 0");
        reg_write(part_reg(0, W_STATUS), 32'h5);
        reg_expect(part_reg(0, W_STATUS), 32'hA, 32'hF, "partition 0 STATUS after writing 5");
        reg_write(part_reg(0, W_STATUS), 32'h2);
        reg_expect(part_reg(0, W_STATUS), 32'h8, 32'hF, "partition 0 STATUS after writing 2");
        reg_write(part_reg(0, W_STATUS), 32'hFFFF_FFF8);
      end else
        reg_write(part_reg(q, W_STATUS), 32'hF);
      reg_expect(part_reg(q, W_STATUS), 0, 32'hF, $sformatf("partition %0d STATUS after clearing", q));
    end
    registers();
    for (int v = 0; v < VAULTS; v++)
      inject_map[v].delete();
  endtask

  task automatic test_directed();
    latency = DIRECTED_LATENCY;
    build_tables();
    power_on();
    check_reset_registers();
    check_register_access();
    program_tables(8'hFF);
    check_enable_gate();
    directed_tag_map();
    directed_key_width();
    directed_formats();
    directed_last_stride();
    directed_follow_on();
    directed_bank_time();
    directed_age_order();
    directed_parked_replay();
    directed_fill_order();
    directed_fill_deep();
    directed_write_buffer();
    directed_write_buffer_full();
    directed_allowance();
    directed_result_limit();
    directed_parked_order();
    directed_parked_ports();
    directed_context_pressure();
    directed_faults();
    check_counters("directed end");
    reg_expect(part_reg(0, W_OCCUPANCY), 0, 32'h0000_3F3F, "partition 0 OCCUPANCY when idle");
    reg_expect(part_reg(7, W_OCCUPANCY), 0, 32'h0000_3F3F, "partition 7 OCCUPANCY when idle");
    registers();
  endtask

  //--------------------------------------------------------------------------
  // Random mixed traffic, with flit faults in the second form
  //--------------------------------------------------------------------------
  task automatic test_random(input bit faults);
    build_tables();
    if (faults) begin
      fault_pct = 3;
      for (int i = 0; i < hash_keys[3].size(); i++) begin
        bit [1:0]  status;
        bit [29:0] value;
        int        vault;
        int        accesses;
        if (chance(0, 4)) begin
          reference(table_desc[3], hash_keys[3][i], 0, 0, 0, status, value, vault, accesses);
          inject_map[vault][last_path[rnd(0) % last_path.size()]] = random_fault(0);
        end
      end
    end
    power_on();
    program_tables(8'hFF);
    enable(1);
    for (int phase = 0; phase < 1; phase++) begin
      bit [31:0] limit;
      int        allowance;
      set_bank_time(rnd_range(0, 1, 63));
      allowance = rnd_range(0, 1, 30);
      reg_write(REG_ALLOWANCE, allowance);
      limit = 0;
      for (int p = 0; p < PORTS; p++)
        limit[4 * p +: 4] = 4'(rnd_range(0, 1, 2));
      reg_write(REG_RESULT_LIMIT, limit);
      registers();
      jitter = rnd_range(0, 0, 40);
      link_idle_pct = rnd_range(0, 0, 15);
      random_pick = 1;
      traffic(GEN_RANDOM, 50);
      for (int p = 0; p < PORTS; p++) begin
        port_rate_pct[p] = rnd_range(0, 10, 100);
        port_ready_pct[p] = rnd_range(0, 30, 100);
      end
      $display("random phase %0d: BANK_TIME %0d, ALLOWANCE %0d, RESULT_LIMIT %08h, jitter %0d, link idle %0d%%",
               phase, bank_time, allowance, limit, jitter, link_idle_pct);
      for (int chunk = 0; chunk < 2; chunk++) begin
        run(500);
        progress($sformatf("random phase %0d", phase));
      end
      drain($sformatf("random phase %0d", phase), 20000, 1);
      for (int p = 0; p < PORTS; p++)
        port_ready_pct[p] = 100;
      check_counters($sformatf("random phase %0d", phase));
    end
    if (faults)
      reset_clears_status();
  endtask

  // A core reset alone clears the sticky bits and counters that the faults left set
  task automatic reset_clears_status();
    bit [3:0] sticky [8];
    int       set;
    set = 0;
    for (int q = 0; q < 8; q++) begin
      sticky[q] = {expect_order[2 * q + 1] > 0, expect_order[2 * q] > 0, expect_stray[2 * q + 1] > 0, expect_stray[2 * q] > 0};
      if (sticky[q] != 0)
        set++;
      reg_expect(part_reg(q, W_STATUS), 32'(sticky[q]), 32'hF, $sformatf("partition %0d STATUS before the reset", q));
    end
    registers();
    if (sticky[0] == 0)
      fail("bench: no sticky bit set in partition 0 before the reset");
    @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
    restart_after_core_reset();
    for (int q = 0; q < 8; q++)
      reg_expect(part_reg(q, W_STATUS), 0, 32'hF, $sformatf("partition %0d STATUS after a core reset", q));
    for (int w = W_BIST_STATUS; w <= W_ORDER; w++)
      reg_expect(part_reg(0, w), 0, '1, $sformatf("partition 0 word %0d after a core reset", w));
    registers();
    $display("cycle %0d: a core reset cleared the sticky bits of %0d partitions and the counters of partition 0", core_cycle, set);
  endtask

  //--------------------------------------------------------------------------
  // Throughput
  //--------------------------------------------------------------------------
  localparam int RATE_WINDOW = 20000;

  // node rate and lookups taken by each port over the last window
  real    measured_rate;
  longint window_accepted [PORTS];

  task automatic measure_rate(input string figure, input int warm, input int window);
    longint issued;
    longint accepted;
    string  line;
    longint started;
    longint part_issued;
    longint part_started;
    real    rate;

    // reject a window that holds no 500-cycle step, whose rate would be 0/0 and pass every bar
    if (window < 500) begin
      fail($sformatf("%s: a window of %0d cycles holds no step of 500 cycles", figure, window));
      return;
    end
    run(warm);
    progress("warm");
    issued = total_issued();
    accepted = 0;
    for (int p = 0; p < PORTS; p++) begin
      accepted -= port_accepted[p];
      window_accepted[p] = -port_accepted[p];
    end
    started = core_cycle;
    part_issued = issued;
    part_started = started;
    for (int chunk = 0; chunk < window / 500; chunk++) begin
      run(500);
      if (chunk % 10 == 9)
        progress("window");

      // long runs also report the rate of each stretch of 20,000 cycles
      if (core_cycle - part_started >= RATE_WINDOW) begin
        $display("%s over cycles %0d to %0d: %0.1f", figure, part_started, core_cycle,
                 100.0 * real'(total_issued() - part_issued) / (8.0 * real'(core_cycle - part_started)));
        part_issued = total_issued();
        part_started = core_cycle;
      end
    end
    issued = total_issued() - issued;
    line = "";
    for (int p = 0; p < PORTS; p++) begin
      accepted += port_accepted[p];
      window_accepted[p] += port_accepted[p];
      line = {line, $sformatf(" %0d:%0.3f", p, real'(window_accepted[p]) / real'(core_cycle - started))};
    end
    rate = 100.0 * real'(issued) / (8.0 * real'(core_cycle - started));
    $display("%s: %0d node requests in %0d cycles, %0.2f per cycle, %0.2f per lookup", figure, issued,
             core_cycle - started, real'(issued) / real'(core_cycle - started), real'(issued) / real'(accepted));
    $display("%s: lookups taken per cycle by port:%s, %0.2f in all", figure, line, real'(accepted) / real'(core_cycle - started));
    $display("FIGURE %s %0.1f", figure, rate);
    measured_rate = rate;
  endtask

  // The longest follow-on wait that the cycle model gave for round-robin
  // replay of the parked maps at this rate (Rize-VSCH design review, R3-1)
  localparam longint FOLLOW_WAIT_BAR = 4557;

  task automatic test_workload();
    int length;
    if (!$value$plusargs("workload_cycles=%d", length))
      length = 1500;
    start_up(8'h10);
    wait_tracking = 1;
    traffic(GEN_WORKLOAD, 100);
    measure_rate("node_rate_pct", 600, length);
    drain("workload", 20000, 1);
    check_counters("workload");
    $display("FIGURE first_request_wait_max %0d", first_wait_max);
    $display("FIGURE follow_on_wait_max %0d", follow_wait_max);
    $display("FIGURE follow_on_waits_over_5000 %0d", follow_waits_over_5000);
    if (follow_wait_max > FOLLOW_WAIT_BAR)
      fail($sformatf("workload: a follow-on waited %0d cycles for its node request, over the bar of %0d",
                     follow_wait_max, FOLLOW_WAIT_BAR));
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  task automatic measure_hash_rate();
    traffic(GEN_HASH_ONE, 100);
    measure_rate("hash_node_rate_pct", 600, 1500);
    drain("one-access hash", 20000, 1);
    check_counters("one-access hash");
  endtask

  task automatic test_hash_rate();
    start_up(8'h02);
    measure_hash_rate();
  endtask

  // Trie walks of exactly two node reads to uniform destinations, under the reset values of
  // BANK_TIME, ALLOWANCE and RESULT_LIMIT
  localparam real TWO_NODE_TARGET = 90.0;

  // The target is a sustained rate, and the first few thousand cycles of traffic run faster than
  // the block sustains, so each two-node window opens 10,000 cycles after its traffic starts
  localparam int TWO_NODE_WARM = 10000;
  localparam int TWO_NODE_WINDOW = 20000;

  task automatic expect_reset_limits(input string where);
    reg_expect(REG_BANK_TIME, 28, 32'h3F, $sformatf("%s: BANK_TIME", where));
    reg_expect(REG_ALLOWANCE, 30, 32'h1FF, $sformatf("%s: ALLOWANCE", where));
    reg_expect(REG_RESULT_LIMIT, 32'h2222_2222, '1, $sformatf("%s: RESULT_LIMIT", where));
    registers();
  endtask

  // With +two_node_report a rate below the target is reported and the run
  // goes on, so that the sign-off command's mutant and coverage runs,
  // which need every run to pass, still run; its goal on the figure then
  // holds the target instead
  task automatic judge_two_node(input string where);
    if (measured_rate < TWO_NODE_TARGET && $test$plusargs("two_node_report"))
      $display("%s: %0.1f%% of eight node reads a cycle, below the %0.1f%% of the specification's Throughput target (reported only)",
               where, measured_rate, TWO_NODE_TARGET);
    else if (measured_rate < TWO_NODE_TARGET)
      fail($sformatf("%s: %0.1f%% of eight node reads a cycle, below the %0.1f%% of the specification's Throughput target, which lookups of two node reads must reach",
                     where, measured_rate, TWO_NODE_TARGET));
  endtask

  // Hash lookups on chains of exactly two nodes, every port offering in every cycle with a random
  // key and type; the eight descriptors must be active
  task automatic measure_hash_two_node(input int warm, input int window);
    traffic(GEN_HASH_TWO_NODE, 100);
    measure_rate("hash_two_node_rate_pct", warm, window);
    judge_two_node("hash two-node");
    drain("hash two-node", 20000, 1);
    $display("hash two-node: %0d chains built, %0d of them ending on the key, %0d lookups on a bucket already built",
             two_node_chains, two_node_chain_hits, two_node_buckets_again);
    check_counters("hash two-node");
  endtask

  task automatic test_two_node();
    int         warm;
    int         window;
    int         link_latency;
    bit [63:0]  streams [64];
    if (!$value$plusargs("two_node_warm=%d", warm))
      warm = TWO_NODE_WARM;
    if (!$value$plusargs("two_node_window=%d", window))
      window = TWO_NODE_WINDOW;
    start_up(8'h12);

    // confirm the limits are at their reset values
    expect_reset_limits("two-node");

    link_latency = latency;
    traffic(GEN_TWO_NODE, 100);
    measure_rate("two_node_rate_pct", warm, window);
    judge_two_node("two-node");
    drain("two-node", 20000, 1);
    check_counters("two-node");

    // Measure hash chains of two nodes and then one-access hash lookups in the same run, because
    // the sign-off command takes at most twelve runs. The drain shortened the link latency for its
    // tail, so restore it before each. The random streams are restored after the chains, so that
    // the one-access lookups draw what they drew without them.
    if (!$value$plusargs("hash_two_node_warm=%d", warm))
      warm = TWO_NODE_WARM;
    if (!$value$plusargs("hash_two_node_window=%d", window))
      window = TWO_NODE_WINDOW;
    streams = rng_state;
    latency = link_latency;
    build_two_node_tables();
    load_descriptors(two_node_desc, 8'hFF);
    measure_hash_two_node(warm, window);
    rng_state = streams;

    // reload the table of the one-access lookups
    load_descriptors(table_desc, 8'(1 << hash_one_type));
    latency = link_latency;
    measure_hash_rate();
  endtask

  // Hash chains of exactly two nodes alone, under the reset limits
  task automatic test_hash_two_node();
    int warm;
    int window;
    if (!$value$plusargs("hash_two_node_warm=%d", warm))
      warm = TWO_NODE_WARM;
    if (!$value$plusargs("hash_two_node_window=%d", window))
      window = TWO_NODE_WINDOW;
    power_on();
    expect_reset_limits("hash two-node");
    build_two_node_tables();
    load_descriptors(two_node_desc, 8'hFF);
    enable(1);
    measure_hash_two_node(warm, window);
  endtask

  //--------------------------------------------------------------------------
  // Power virus
  //--------------------------------------------------------------------------
  task automatic read_occupancy(output int occupancy [VAULTS]);
    for (int q = 0; q < 8; q++) begin
      bit [31:0] data;
      reg_read(part_reg(q, W_OCCUPANCY), data);
      occupancy[2 * q] = int'(data[5:0]);
      occupancy[2 * q + 1] = int'(data[13:8]);
    end
  endtask

  // Result evidence at the ports: toggled bits and results of each node polarity
  longint    result_toggles [PORTS];
  longint    polarity_results [PORTS][2];
  bit [47:0] result_seen [PORTS];

  always @(posedge core_clk)
    if (gen_mode == GEN_VIRUS)
      for (int p = 0; p < PORTS; p++)
        if (lk_res_valid[p] === 1'b1 && lk_res_ready[p]) begin
          result_toggles[p] += $countones(lk_res_data[p] ^ result_seen[p]);
          result_seen[p] = lk_res_data[p];
          if (lk_res_data[p][29:0] == ~virus_pattern[29:0])
            polarity_results[p][0]++;
          else if (lk_res_data[p][29:0] == virus_pattern[29:0])
            polarity_results[p][1]++;
        end

  task automatic virus_window(input int number, input int length);
    longint flits [VAULTS];
    longint toggles [VAULTS];
    longint results [PORTS];
    longint bits [PORTS];
    longint polarity [PORTS][2];
    int     occupancy [VAULTS];
    longint started;
    string  line;
    $display("FIGURE virus_window%0d_start_ns %0d", number, longint'($realtime));
    started = core_cycle;
    for (int v = 0; v < VAULTS; v++) begin
      flits[v] = vault_flits[v];
      toggles[v] = vault_toggles[v];
    end
    for (int p = 0; p < PORTS; p++) begin
      results[p] = port_results[p];
      bits[p] = result_toggles[p];
      polarity[p] = polarity_results[p];
    end
    run(length / 3);
    read_occupancy(occupancy);
    while (core_cycle - started < length)
      @(posedge core_clk);
    $display("FIGURE virus_window%0d_end_ns %0d", number, longint'($realtime));

    // a flit on every cycle; the queue entries are reported, since the bank-aware fill keeps
    // fewer entries than the queue depth when every bank already has one
    line = "";
    for (int v = 0; v < VAULTS; v++) begin
      real duty;
      duty = 100.0 * real'(vault_flits[v] - flits[v]) / real'(length);
      line = {line, $sformatf(" %0d:%0d/%0.1f%%", v, occupancy[v], duty)};
      if (vault_flits[v] - flits[v] < longint'(length))
        fail($sformatf("virus window %0d: vault %0d sent %0d flits in %0d cycles", number, v, vault_flits[v] - flits[v], length));
    end
    $display("virus window %0d, vault:queue entries/flit duty:%s", number, line);
    line = "";
    for (int v = 0; v < VAULTS; v++)
      line = {line, $sformatf(" %0.1f", real'(vault_toggles[v] - toggles[v]) / real'(length))};
    $display("virus window %0d, link data bits toggled per cycle on each vault:%s", number, line);

    // each partition returns one result a cycle to the port that feeds it
    line = "";
    for (int p = 0; p < PORTS; p++) begin
      longint got;
      got = port_results[p] - results[p];
      line = {line, $sformatf(" %0d:%0.2f/%0.1f/%0d+%0d", p, real'(got) / real'(length),
                              got > 0 ? real'(result_toggles[p] - bits[p]) / real'(got) : 0.0,
                              polarity_results[p][0] - polarity[p][0], polarity_results[p][1] - polarity[p][1])};
      if (got < longint'(length) - 2)
        fail($sformatf("virus window %0d: port %0d took %0d results in %0d cycles", number, p, got, length));
      // window 2 alternates the node polarity, so results carry both values through the node stages
      if (polarity_results[p][0] == polarity[p][0] || (number == 2) != (polarity_results[p][1] > polarity[p][1]))
        fail($sformatf("virus window %0d: port %0d results of polarity P %0d, of polarity ~P %0d", number, p,
                       polarity_results[p][0] - polarity[p][0], polarity_results[p][1] - polarity[p][1]));
    end
    $display("virus window %0d, port:results per cycle/result bits toggled per result/results of P+~P nodes:%s", number, line);
  endtask

  // queue entries, and the pending list entries that a lookup may join while four are free
  localparam int HOLD_ALLOWANCE = 28 + 13;

  task automatic test_virus();
    int    occupancy [VAULTS];
    int    ring [8];
    int    length;
    string map;
    string line;
    build_tables();
    build_virus_table();

    // port to partition mapping
    if (!$value$plusargs("virus_map=%s", map))
      map = "ring";
    if (!$value$plusargs("virus_cycles=%d", length))
      length = 1000;
    ring = '{0, 2, 4, 6, 7, 5, 3, 1};
    for (int i = 0; i < 8; i++)
      case (map)
        "next": virus_partition[i] = (i + 1) % 8;
        "pairs": virus_partition[i] = i ^ 1;
        "ring": virus_partition[ring[i]] = ring[(i + 1) % 8];
        default: fail($sformatf("unknown virus mapping %s", map));
      endcase
    line = "";
    for (int p = 0; p < PORTS; p++)
      line = {line, $sformatf(" %0d", virus_partition[p])};
    $display("virus: mapping %s, partition of each port:%s", map, line);

    power_on();
    program_tables(8'(1 << virus_type) | 8'(1 << virus_split_type));

    // One port feeds each partition, so it takes the partition's result credits. While the credits are
    // held the allowance stops at what the queue and the pending list take without parking.
    reg_write(REG_ALLOWANCE, HOLD_ALLOWANCE);
    for (int q = 0; q < 8; q++) begin
      bit [31:0] limit;
      limit = 0;
      for (int p = 0; p < PORTS; p++)
        if (virus_partition[p] == q)
          limit[4 * p +: 4] = 4'd15;
      reg_write(part_reg(q, W_RESULT_LIMIT), limit);
    end
    registers();
    jitter = 0;
    credit_mode = CREDIT_HOLD;
    enable(1);
    traffic(GEN_VIRUS, 100);

    // fill the queues on held credits, then pace the credits
    run(200);
    read_occupancy(occupancy);
    line = "";
    for (int v = 0; v < VAULTS; v++)
      line = {line, $sformatf(" %0d", occupancy[v])};
    $display("virus: queue entries with credits held:%s", line);
    credit_mode = CREDIT_PACED;
    reg_write(REG_ALLOWANCE, 256);
    registers();
    run(200);
    progress("virus streaming");
    virus_window(1, length);

    // switch to the split table, and start the window once every port has a result of it
    virus_split = 1;
    for (int n = 0; n < 100; n++) begin
      bit all;
      all = 1;
      for (int p = 0; p < PORTS; p++)
        if (polarity_results[p][1] == 0)
          all = 0;
      if (all)
        break;
      run(20);
    end
    progress("virus split table in use");
    virus_window(2, length);
    progress("virus windows done");
    credit_mode = CREDIT_ON_START;
    drain("virus");
    check_counters("virus");
  endtask

  //--------------------------------------------------------------------------
  // Resets in mid-traffic and in each fabric cycle of a register transfer
  //--------------------------------------------------------------------------
  bit [31:0] seed5_model;
  bit [31:0] seed6_model;

  // After a core reset the ports stay closed until the enable; the descriptors stay at their reset values
  task automatic restart_after_core_reset();
    bit [31:0] data;
    int        response;
    for (int tries = 0; tries < 20; tries++) begin
      accept_allowed = 1;
      access(1, REG_CTRL, 1, 3'd2, 0, data, response);
      if (response == OKAY)
        break;
      accept_allowed = 0;
      run(10);
    end
    if (response != OKAY)
      fail("CTRL.enable not taken after the core reset");
  endtask

  task automatic reset_during_transfer(input bit core, input bit fab, input bit write, input int offset);
    bit [31:0] first_data;
    bit [31:0] second_data;
    bit [31:0] w1;
    bit [31:0] w2;
    bit [31:0] v5;
    bit [31:0] v6;
    bit [31:0] base5;
    bit [31:0] base6;
    int        first;
    int        second;
    bit        busy;
    bit        second_at_once;
    real       done_ns;
    real       rise_ns;
    w1 = rnd(0);
    w2 = rnd(0);
    run(rnd_range(0, 10, 30));
    busy = 1;
    second = LOST;
    second_at_once = 0;
    fork
      begin
        access(write, write ? desc_reg(6, 2) : REG_ID, w1, 3'd2, 0, first_data, first);
        done_ns = $realtime;
        busy = 0;
      end
      begin
        @(posedge fab_clk);
        repeat (offset)
          @(posedge fab_clk);
        #(0.5);
        if (core)
          core_rst_n = 0;
        if (fab)
          fab_rst_n = 0;
        #(core ? CORE_RESET_NS : FAB_RESET_NS);
        core_rst_n = 1;
        fab_rst_n = 1;
        rise_ns = $realtime;

        // an access in the first fabric cycle after the reset
        if (!busy) begin
          second_at_once = 1;
          access(1, desc_reg(5, 2), w2, 3'd2, 1, second_data, second);
        end
      end
    join
    if (!second_at_once)
      access(1, desc_reg(5, 2), w2, 3'd2, 0, second_data, second);
    run(core ? 20 : 10);

    // outcome of the interrupted transfer
    base5 = core ? 32'hFFFF_FFFF : seed5_model;
    base6 = core ? 32'hFFFF_FFFF : seed6_model;
    reg_read(desc_reg(6, 2), v6);
    reg_read(desc_reg(5, 2), v5);
    if (!write && first == OKAY && first_data != ID_VALUE)
      fail($sformatf("reset at offset %0d: ID read OKAY with %08h", offset, first_data));
    if (write) begin
      if (first == OKAY && (!core || done_ns > rise_ns)) begin
        if (v6 != w1)
          fail($sformatf("reset at offset %0d: write answered OKAY did not land (%08h, meant %08h)", offset, v6, w1));
      end else if (first == LOST && !core) begin
        if (v6 != w1 && v6 != base6)
          fail($sformatf("reset at offset %0d: lost write left %08h, neither %08h nor %08h", offset, v6, base6, w1));
      end else if (v6 != base6)
        fail($sformatf("reset at offset %0d: write answered %0d left %08h, meant %08h", offset, first, v6, base6));
    end else if (v6 != base6)
      fail($sformatf("reset at offset %0d: DESC6_SEED changed to %08h during a read", offset, v6));
    if (second == OKAY && v5 != w2)
      fail($sformatf("reset at offset %0d: first write after the reset answered OKAY but reads %08h", offset, v5));
    if (second == ERROR && v5 != base5)
      fail($sformatf("reset at offset %0d: first write after the reset answered ERROR but landed", offset));
    if (second == LOST)
      fail($sformatf("reset at offset %0d: first transfer after the reset got no response", offset));
    $display("cycle %0d: reset (core %0d, fabric %0d) at fabric offset %0d of a %s: answered %0d, first access after it %s answered %0d",
             core_cycle, core, fab, offset, write ? "write" : "read", first, second_at_once ? "at once" : "later", second);

    // a late landing shows in the next check, which starts from these values
    if (core)
      restart_after_core_reset();
    seed5_model = v5;
    seed6_model = v6;
  endtask

  //--------------------------------------------------------------------------
  // Link cases from the protocol model: a core reset around a request, and around accesses with
  // a credit and a first flit on their way
  //--------------------------------------------------------------------------

  // Lower the core reset so that the edge ending cycle at is the first to see it, for the minimum length
  task automatic core_reset_at(input longint at);
    forever begin
      @(posedge core_clk);
      #(core_period * 0.25);
      if (core_cycle >= at - 1)
        break;
    end
    core_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
  endtask

  // Start a case between two edges, where the cycle count is settled
  task automatic case_start(output longint base);
    @(posedge core_clk);
    #(core_period * 0.25);
    base = core_cycle;
  endtask

  // A trie key of two nodes in vault 0: the first node continues on every chunk, its children are leaves
  function automatic bit [127:0] two_node_key(int bank, int index);
    bit [127:0] key;
    bit [127:0] flit0;
    bit [127:0] flit1;
    key = rnd128(0);
    key[127:120] = 8'(index);
    key[119:116] = 4'(bank);
    key[115:112] = 0;
    flit0 = random_bits(10, 0);
    flit0[126:63] = '1;
    flit0[127] = 0;
    flit1 = rnd128(0);
    flit1[23:0] = 24'h74_0000 + 24'(index * 64);
    flit1[47:24] = 24'(rnd_range(0, 0, 24'hFF_FF00));
    node_write(0, TWO_ROOT + 24'({8'(index), 4'(bank)}), flit0, flit1);
    return key;
  endfunction

  // After the reset: nothing of the old lookups reaches the link, the next lookup is served, nothing stray
  // Make descriptor 4 a trie again; the ports are closed, so no lookup sees the change
  task automatic trie_descriptor();
    reg_write(desc_reg(4, 0), 32'h8000_0000);
    commit();
    registers();
    run(COMMIT_CYCLES);
    active[4].trie = 1;
    previous[4] = active[4];
  endtask

  task automatic after_link_reset(input string name, input int step, input bit [127:0] next_key, input bit trie);
    int before_next;
    if (trie)
      trie_descriptor();
    restart_after_core_reset();
    before_next = 0;
    for (int i = 0; i < request_log_time[0].size(); i++)
      if (request_log_time[0][i] > core_rise_at)
        before_next++;
    if (before_next != 0)
      fail($sformatf("%s %0d: %0d requests of lookups from before the reset reached the link after it", name, step, before_next));
    if (trie)
      send(0, next_key, LEAF_ROOT, 4);
    else
      send(0, next_key, 0, 0);
    drain($sformatf("%s %0d", name, step));
    reg_expect(part_reg(0, W_STATUS), 0, 32'hF, $sformatf("%s %0d: STATUS", name, step));
    reg_expect(part_reg(0, W_ISSUED_W), 1, '1, $sformatf("%s %0d: ISSUED_W after the reset", name, step));
    registers();
  endtask

  // R3-5: a core reset after a trie lookup took its tag and before its first flit. The hash lookup that
  // takes that tag after the reset must be walked as a hash node, and ends on node 0 with a hit.
  task automatic first_node_reset(input bit [127:0] single);
    bit [7:0] trie_tag;
    bit       reused;
    latency = 60;
    clear_logs();
    send(0, leaf_key(0, 6, 250), LEAF_ROOT, 4);
    for (int n = 0; n < 100 && request_log_tag[0].size() == 0; n++)
      run(1);
    if (request_log_tag[0].size() == 0) begin
      fail("first-node reset: the trie lookup sent no request");
      return;
    end
    trie_tag = request_log_tag[0][0];
    core_reset_at(core_cycle + 2);
    if (first_log_time[0].size() != 0)
      fail("bench: first-node reset: the first flit arrived before the reset");
    restart_after_core_reset();
    latency = 10;
    reused = 0;
    for (int i = 0; i < 4 && !reused; i++) begin
      clear_logs();
      send(0, single, 0, 0);
      drain($sformatf("first-node reset, hash lookup %0d", i));
      if (request_log_tag[0].size() == 1 && request_log_tag[0][0] == trie_tag)
        reused = 1;
    end
    if (!reused)
      fail($sformatf("first-node reset: no hash lookup after the reset took tag %0d of the trie lookup", trie_tag));
    else
      $display("cycle %0d: first-node reset: a hash lookup took tag %0d of the trie lookup cut off by the reset", core_cycle, trie_tag);
    reg_expect(part_reg(0, W_STATUS), 0, 32'hF, "first-node reset: STATUS");
    registers();
  endtask

  task automatic link_cases();
    bit [127:0]  single;
    trie_shape_t shape;
    longint      base;
    longint      delay;
    longint      first_at;
    longint      second_at;
    drain("before the link cases");
    shape.external_pct = 0;
    shape.internal_pct = 10;
    trie_shape[LEAF_ROOT] = shape;
    trie_shape[TWO_ROOT] = shape;
    latency = 10;
    jitter = 0;
    vault_logging = 1;

    // Descriptor 0 keeps its reset value, which a core reset restores, so these lookups need no
    // commit after the reset. Every key of vault 0 reads node 0 there, which gets an entry that
    // ends the lookup in one access.
    do
      single = rnd128(0);
    while (bucket_of(reset_descriptor(), single) % 16 != 0);
    node_write(0, 24'h0, single, hash_entry(30'h0AB_CDEF, 0, 0, 1, 0));

    // request on its way when the reset starts, R cycles before it reaches the link
    clear_logs();
    case_start(base);
    send(0, single, 0, 0);
    drain("request latency");
    delay = request_log_time[0][0] - base;
    for (int r = 0; r <= 15; r++) begin
      clear_logs();
      case_start(base);
      send(0, single, 0, 0);
      core_reset_at(base + delay - r);
      after_link_reset("request at reset", r, single, 0);
    end

    // two accesses started, a credit and a first flit on their way, the reset S cycles before that flit
    trie_descriptor();
    clear_logs();
    case_start(base);
    send(0, two_node_key(1, 240), TWO_ROOT, 4);
    send(0, two_node_key(2, 241), TWO_ROOT, 4);
    drain("two accesses");
    first_at = request_log_time[0][0] - base;
    second_at = request_log_time[0][1] - base;
    latency = int'(second_at - first_at) + 1;
    for (int s = 0; s <= 12; s++) begin
      clear_logs();
      case_start(base);
      send(0, two_node_key(3 + s % 8, 242 + 2 * s), TWO_ROOT, 4);
      send(0, two_node_key(4 + s % 8, 243 + 2 * s), TWO_ROOT, 4);
      core_reset_at(base + second_at + 2 - s);
      after_link_reset("accesses at reset", s, leaf_key(0, (s + 9) % 16, 120 + s), 1);
    end
    first_node_reset(single);
    vault_logging = 0;
    latency = 80;
    jitter = 16;
    progress("link cases from the protocol model");
  endtask

  task automatic test_reset(input bit core, input bit fab);
    bit [31:0] data;
    int        length;
    start_up(8'h30);
    traffic(GEN_DEFAULT, 5);
    run(150);
    reg_read(REG_ID, data);
    length = u_ahb.last_cycles;
    reg_read(desc_reg(5, 2), seed5_model);
    reg_read(desc_reg(6, 2), seed6_model);
    $display("a register read takes %0d fabric cycles", length);
    // both resets together are swept over a write only
    for (int write = core && fab ? 1 : 0; write < 2; write++)
      for (int offset = 0; offset <= length + 1; offset++)
        reset_during_transfer(core, fab, write[0], offset);

    // a write presented while the fabric reset is held must not land
    if (fab && !core) begin
      bit [31:0] start_count;
      reg_read(desc_reg(7, 2), start_count);
      @(posedge fab_clk);
      #(0.5);
      fab_rst_n = 0;
      u_ahb.write_in_reset(desc_reg(7, 2), ~start_count);
      #(2.0);
      fab_rst_n = 1;
      run(20);
      reg_expect(desc_reg(7, 2), start_count, '1, "DESC7_SEED after a write presented in reset");
      registers();
    end
    run(40);
    reg_expect(desc_reg(5, 2), seed5_model, '1, "DESC5_SEED at the end");
    reg_expect(desc_reg(6, 2), seed6_model, '1, "DESC6_SEED at the end");
    drain("resets", 20000, 1);
    check_counters("resets");
    if (core && !fab)
      link_cases();
  endtask

  //--------------------------------------------------------------------------
  // Memory BIST from idle with stuck cells, then under traffic
  //--------------------------------------------------------------------------
  // March C- makes two accesses per word in four of its six elements, one in the other two
  localparam int BIST_CYCLES = 2560;

  // Start BIST in every partition right after reset, then program the tables and start the traffic,
  // which waits for the end. With +sram_fault=MASKS:FROM:TO the SRAM models read one cell stuck from
  // FROM to TO ns in the macros that MASKS selects, and each partition must report exactly those
  // macros as failing.
  task automatic bist_from_idle();
    string     text;
    bit [31:0] masks;
    int        from_ns;
    int        to_ns;
    real       first_ns;
    real       last_ns;
    bit [31:0] status;
    masks = 0;
    from_ns = 0;
    to_ns = 0;
    if ($value$plusargs("sram_fault=%s", text) && $sscanf(text, "%h:%d:%d", masks, from_ns, to_ns) != 3)
      fail($sformatf("bench: +sram_fault=%s is not MASKS:FROM:TO", text));
    first_ns = $realtime;
    for (int q = 0; q < 8; q++) begin
      reg_write(part_reg(q, W_BIST_CTRL), 1);
      registers();
    end
    last_ns = $realtime;
    $display("cycle %0d: BIST started from idle in every partition between %0.1f and %0.1f ns, stuck cells %08h from %0d to %0d ns",
             core_cycle, first_ns, last_ns, masks, from_ns, to_ns);

    // the stuck cells must act inside every partition's test and end before any lookup
    if (masks != 0 && (real'(from_ns) < last_ns + 10.0 * core_period ||
                       real'(to_ns) > first_ns + real'(BIST_CYCLES) * core_period))
      fail($sformatf("bench: stuck cells from %0d to %0d ns lie outside the BIST run of %0.1f to %0.1f ns",
                     from_ns, to_ns, last_ns, first_ns + real'(BIST_CYCLES) * core_period));
    program_tables(8'hFF);
    enable(1);
    test_mode_edge();
    traffic(GEN_RANDOM, 50);
    while ($realtime < first_ns + real'(BIST_CYCLES - 200) * core_period)
      run(10);
    bist_wait(0, "BIST from idle", 1000, masks[3:0]);
    for (int q = 1; q < 8; q++) begin
      reg_read(part_reg(q, W_BIST_STATUS), status);
      if (status[7:0] != {masks[4 * q +: 4], 4'b0100})
        fail($sformatf("BIST from idle: partition %0d status %02h, meant %02h", q, status[7:0], {masks[4 * q +: 4], 4'b0100}));
    end
    test_mode_check();

    progress("BIST from idle");
  endtask

  // With test_mode high every clock gate is held open, so a vault's input buffer loads whatever lies
  // at the partition's port. While BIST keeps admission closed, a lookup for the east vault of
  // partition 1 and then one for its west vault wait in the input buffers, and test_mode is high for
  // one clock edge. The east buffer then holds the west lookup's fields, so when BIST ends the east
  // link must request the west lookup's node. The two lookups share their id, key bits and node
  // contents, so their results are alike either way. The descriptor shadows load the register write
  // data in that edge too, so every descriptor word is written again.
  bit [23:0] gate_nodes [2];

  task automatic test_mode_edge();
    Lookup       east;
    Lookup       west;
    trie_shape_t shape;
    bit [127:0]  key;
    bit [1:0]    status;
    bit [29:0]   value;
    int          vault;
    int          accesses;

    // one key in both vaults, with one leaf node content
    shape.external_pct = 0;
    shape.internal_pct = 10;
    trie_shape[LEAF_ROOT] = shape;
    key = leaf_key(2, 9, 31);
    reference(table_desc[4], key, LEAF_ROOT, 1, 0, status, value, vault, accesses);
    gate_nodes[1] = LEAF_ROOT + 24'(key[127:116]);
    key[127:112] = {8'd30, 4'd4, 4'd3};
    gate_nodes[0] = LEAF_ROOT + 24'(key[127:116]);
    node_memory[3][gate_nodes[0]] = node_memory[2][gate_nodes[1]];
    node_memory[3][gate_nodes[1]] = node_memory[2][gate_nodes[1]];
    east = make_lookup(1, key, LEAF_ROOT, 4, 0);
    key[127:112] = {8'd31, 4'd9, 4'd2};
    west = make_lookup(1, key, LEAF_ROOT, 4, 0);
    west.id = east.id;

    // both wait in partition 1 while its BIST runs
    clear_logs();
    vault_logging = 1;
    port_queue[1].push_back(east);
    port_queue[1].push_back(west);
    run(40);
    if (vault_issued[2] != 0 || vault_issued[3] != 0)
      fail("test mode: partition 1 issued a request while its BIST runs");

    // open every clock gate for one edge
    @(negedge core_clk);
    #(core_period * 0.1);
    test_mode = 1;
    @(negedge core_clk);
    #(core_period * 0.1);
    test_mode = 0;

    // write every descriptor word again and commit
    for (int d = 0; d < 8; d++) begin
      reg_write(desc_reg(d, 0), {active[d].trie, 7'b0, active[d].base});
      reg_write(desc_reg(d, 1), {27'b0, active[d].log2_buckets});
      reg_write(desc_reg(d, 2), active[d].seed);
    end
    commit();
    registers();
    run(COMMIT_CYCLES);
    progress("test mode edge");
  endtask

  // The first requests of partition 1 after its BIST
  task automatic test_mode_check();
    vault_logging = 0;
    if (request_log_node[3].size() == 0 || request_log_node[3][0] != gate_nodes[1])
      fail($sformatf("test mode: east vault 3 requested node %06h first, meant the west lookup's node %06h (its own is %06h)",
                     request_log_node[3].size() > 0 ? request_log_node[3][0] : 24'h0, gate_nodes[1], gate_nodes[0]));
    if (request_log_node[2].size() == 0 || request_log_node[2][0] != gate_nodes[1])
      fail($sformatf("test mode: west vault 2 requested node %06h first, meant %06h",
                     request_log_node[2].size() > 0 ? request_log_node[2][0] : 24'h0, gate_nodes[1]));
    $display("cycle %0d: test mode: vault 3 requested node %06h first, vault 2 node %06h", core_cycle,
             request_log_node[3].size() > 0 ? request_log_node[3][0] : 24'h0,
             request_log_node[2].size() > 0 ? request_log_node[2][0] : 24'h0);
    clear_logs();
  endtask

  // Poll partition q until BIST is done, and check what it reports on the way
  task automatic bist_wait(input int q, input string where, input longint limit, input bit [3:0] failing);
    bit [31:0] status;
    longint    started;
    longint    issued_west;
    longint    issued_east;
    bit        running;
    started = core_cycle;
    running = 0;
    forever begin
      longint before_west;
      longint before_east;

      // The status is sampled during the read, so compare the counts from before it
      before_west = vault_issued[2 * q];
      before_east = vault_issued[2 * q + 1];
      reg_read(part_reg(q, W_BIST_STATUS), status);
      if (status[2] || core_cycle - started > limit)
        break;
      if (status[1:0] == 2'b11 || status[1:0] == 2'b00)
        fail($sformatf("%s: partition %0d BIST status %02h, neither waiting nor running alone", where, q, status[7:0]));
      if (status[1] && running && (before_west != issued_west || before_east != issued_east))
        fail($sformatf("%s: partition %0d issued node requests while running", where, q));
      running = status[1];
      issued_west = vault_issued[2 * q];
      issued_east = vault_issued[2 * q + 1];
      run(100);
    end
    if (!status[2])
      fail($sformatf("%s: partition %0d BIST not done after %0d cycles", where, q, core_cycle - started));
    else if (status[1:0] != 0 || status[7:4] != failing)
      fail($sformatf("%s: partition %0d done with status %02h, meant fail bits %01h", where, q, status[7:0], failing));
    $display("cycle %0d: %s, BIST of partition %0d done, status %02h", core_cycle, where, q, status[7:0]);
  endtask

  task automatic test_bist();
    bit     done [8];
    bit     running [8];
    bit     probed;
    longint issued [VAULTS];
    int     remaining;
    longint started;
    build_tables();
    power_on();
    quiet_limit = 40000;
    bist_from_idle();
    run(200);

    // a new start clears done and the fail bits, and lookups sent meanwhile wait for the end
    for (int q = 0; q < 8; q++)
      reg_write(part_reg(q, W_BIST_CTRL), 1);
    registers();
    started = core_cycle;
    for (int q = 0; q < 8; q++) begin
      bit [31:0] status;
      reg_read(part_reg(q, W_BIST_STATUS), status);
      if (status[1:0] == 0 || status[2] || status[7:4] != 0)
        fail($sformatf("BIST: partition %0d status %02h just after the start", q, status[7:0]));
      done[q] = 0;
      running[q] = 0;
    end
    // a second start while busy is ignored
    reg_write(part_reg(0, W_BIST_CTRL), 1);
    registers();

    // The lookups already admitted finish at a shorter link latency, so that the partitions leave
    // waiting sooner
    latency = TAIL_LATENCY;

    // no other word reads BIST_STATUS, now that it is not zero; read while the partitions wait
    for (int q = 0; q < 8; q++) begin
      reg_expect(part_reg(q, W_STATUS), 0, '1, $sformatf("partition %0d STATUS beside BIST_STATUS", q));
      reg_expect(part_reg(q, W_BANK_TIME), 28, '1, $sformatf("partition %0d BANK_TIME beside BIST_STATUS", q));
      reg_expect(part_reg(q, W_RESULT_LIMIT), 32'h2222_2222, '1, $sformatf("partition %0d RESULT_LIMIT beside BIST_STATUS", q));
    end
    registers();
    probed = 0;
    remaining = 8;
    while (remaining > 0 && core_cycle - started < 60000) begin
      run(100);
      for (int q = 0; q < 8; q++) begin
        bit [31:0] status;
        longint    issued_before [2];
        if (done[q])
          continue;

        // The status is sampled during the read, so a BIST that ends within the read can let
        // requests out before it returns; compare the counts from before the read
        issued_before[0] = vault_issued[2 * q];
        issued_before[1] = vault_issued[2 * q + 1];
        reg_read(part_reg(q, W_BIST_STATUS), status);
        if (status[2]) begin
          if (status[1:0] != 0 || status[7:4] != 0)
            fail($sformatf("BIST: partition %0d done with status %02h", q, status[7:0]));
          $display("cycle %0d: BIST of partition %0d done, status %02h", core_cycle, q, status[7:0]);
          done[q] = 1;
          remaining--;
        end else if (status[1]) begin
          // nothing goes to the links while the memories are under test
          if (running[q] && (issued_before[0] != issued[2 * q] || issued_before[1] != issued[2 * q + 1]))
            fail($sformatf("BIST: partition %0d issued node requests while running", q));
          if (status[0])
            fail($sformatf("BIST: partition %0d waiting and running at once, status %02h", q, status[7:0]));

          // a start while running is ignored: the test goes on and does not wait again
          if (q == 0 && !probed) begin
            reg_write(part_reg(0, W_BIST_CTRL), 1);
            reg_read(part_reg(0, W_BIST_STATUS), status);
            if (status[0] || status[2:1] == 0)
              fail($sformatf("BIST: partition 0 status %02h after a start while running", status[7:0]));
            probed = 1;
          end
          running[q] = 1;
          issued[2 * q] = vault_issued[2 * q];
          issued[2 * q + 1] = vault_issued[2 * q + 1];
        end else if (!status[0])
          fail($sformatf("BIST: partition %0d status %02h", q, status[7:0]));
      end
    end
    if (remaining > 0)
      fail($sformatf("BIST: %0d partitions not done after %0d cycles", remaining, core_cycle - started));
    if (!probed)
      fail("BIST: partition 0 was never seen running");

    // nor once it reads done, whose bit is clear in the result limits where the running bit is set
    for (int q = 0; q < 8; q++)
      reg_expect(part_reg(q, W_RESULT_LIMIT), 32'h2222_2222, '1, $sformatf("partition %0d RESULT_LIMIT beside BIST done", q));
    registers();
    drain("after BIST", 20000, 1);
    check_counters("after BIST");
  endtask

  //--------------------------------------------------------------------------
  // One result port stalled in the workload
  //--------------------------------------------------------------------------

  // Waiting results of ports 1, 2 and 4 leave on their own credits while port 0, whose number
  // differs from theirs in one bit, stays stalled and holds its one credit of partition 0. With
  // a limit of 1 for these ports in partition 0, each port's first result takes the credit and
  // its next two, one in each vault, wait in the wait entries, three to a vault, so that none parks.
  task automatic stall_waiting_results();
    int     ports [4];
    longint results [4];
    longint released;
    bit     done;
    int     traffic_latency;
    ports = '{0, 1, 2, 4};
    traffic_latency = latency;
    latency = DIRECTED_LATENCY;
    reg_write(part_reg(0, W_RESULT_LIMIT), 32'h2221_2111);
    registers();
    enable(1);
    for (int k = 0; k < 4; k++) begin
      port_stall[ports[k]] = 1;
      results[k] = port_results[ports[k]];
    end

    // take the one credit of each port
    for (int k = 0; k < 4; k++)
      send(ports[k], leaf_key(0, 4 * k, 160 + k), LEAF_ROOT, 4);
    run(150);

    // one waiting result a port in each vault
    for (int k = 1; k < 4; k++)
      for (int v = 0; v < 2; v++)
        send(ports[k], leaf_key(v, 4 * k + 1 + v, 164 + 2 * k + v), LEAF_ROOT, 4);
    run(200);
    for (int k = 0; k < 4; k++)
      if (port_results[ports[k]] != results[k])
        fail($sformatf("stall: stalled port %0d took %0d results", ports[k], port_results[ports[k]] - results[k]));
    progress("waiting results in place");

    // release every port but port 0
    for (int k = 1; k < 4; k++)
      port_stall[ports[k]] = 0;
    released = core_cycle;
    done = 0;
    while (!done && core_cycle - released < 300) begin
      run(10);
      done = 1;
      for (int k = 1; k < 4; k++)
        if (port_results[ports[k]] - results[k] < 3)
          done = 0;
    end
    if (!done || port_results[0] != results[0])
      fail($sformatf("stall: ports 1, 2 and 4 got %0d, %0d and %0d of 3 results in %0d cycles beside stalled port 0, port 0 got %0d",
                     port_results[1] - results[1], port_results[2] - results[2], port_results[4] - results[3],
                     core_cycle - released, port_results[0] - results[0]));
    else
      $display("stall: ports 1, 2 and 4 got their waiting results %0d cycles after their ready rose, port 0 stalled",
               core_cycle - released);
    port_stall[0] = 0;
    drain("waiting results");

    // restore the limits while the block is idle
    enable(0);
    reg_write(part_reg(0, W_RESULT_LIMIT), 32'h2222_2222);
    registers();
    latency = traffic_latency;
  endtask

  task automatic test_stall();
    longint earlier [PORTS];
    longint during [PORTS];
    longint mark [PORTS];
    longint issued;
    real    rate_before;
    real    rate_during;
    real    nodes_before;
    real    nodes_during;
    string  line;
    build_tables();
    power_on();
    program_tables(8'h10);
    stall_waiting_results();
    enable(1);
    traffic(GEN_WORKLOAD, 100);
    run(800);
    for (int p = 0; p < PORTS; p++)
      mark[p] = port_results[p];
    issued = total_issued();
    run(1000);
    nodes_before = real'(total_issued() - issued) / 1000.0;
    issued = total_issued();
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = port_results[p] - mark[p];
      mark[p] = port_results[p];
    end
    progress("before the stall");
    port_stall[0] = 1;
    run(1000);
    progress("port 0 stalled");
    run(1000);
    progress("port 0 stalled");
    nodes_during = real'(total_issued() - issued) / 2000.0;
    for (int p = 0; p < PORTS; p++)
      during[p] = port_results[p] - mark[p];
    port_stall[0] = 0;

    // The ports take lookups faster than they finish until their allowances fill, so the rate is
    // judged by results, and single ports swing with the band's arbitration, so ports 1 to 7 go together
    line = "";
    rate_before = 0;
    rate_during = 0;
    for (int p = 0; p < PORTS; p++) begin
      line = {line, $sformatf(" %0d:%0.3f/%0.3f", p, real'(earlier[p]) / 1000.0, real'(during[p]) / 2000.0)};
      if (p > 0) begin
        rate_before += real'(earlier[p]) / 1000.0;
        rate_during += real'(during[p]) / 2000.0;
      end
    end
    $display("stall: results per cycle before/during:%s", line);
    $display("stall: ports 1 to 7 get %0.3f results per cycle before and %0.3f during; %0.2f and %0.2f node requests per cycle",
             rate_before, rate_during, nodes_before, nodes_during);
    if (rate_during < 0.9 * rate_before)
      fail($sformatf("stall: ports 1 to 7 fell from %0.3f to %0.3f results per cycle while port 0 was stalled",
                     rate_before, rate_during));
    drain("stall", 20000, 1);
    check_counters("stall");
  endtask

  //--------------------------------------------------------------------------
  // Descriptor rewritten word by word under traffic
  //--------------------------------------------------------------------------
  task automatic test_switch();
    start_up(8'h19);
    random_types = '{3, 3, 3, 3, 0, 4};
    traffic(GEN_SWITCH, 50);
    run(200);
    for (int round = 0; round < 2; round++) begin
      descriptor_t target;
      target = round == 0 ? switch_desc : table_desc[3];
      reg_write(desc_reg(3, 0), {target.trie, 7'b0, target.base});
      registers();
      run(40);
      reg_write(desc_reg(3, 1), {27'b0, target.log2_buckets});
      registers();
      run(40);
      reg_write(desc_reg(3, 2), target.seed);
      registers();
      run(40);
      progress($sformatf("descriptor 3 shadow rewritten, round %0d", round));
      previous = active;
      active[3] = target;
      switch_phase = 1;
      widen_recent();
      commit();
      registers();
      run(COMMIT_CYCLES);
      switch_phase = 0;
      previous = active;
      run(250);
      progress($sformatf("descriptor 3 switched, round %0d", round));
    end
    drain("descriptor switch", 20000, 1);
    check_counters("descriptor switch");
  endtask


  //--------------------------------------------------------------------------
  // Run selection
  //--------------------------------------------------------------------------
  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    rng_seed(seed);
    crc_init();
    for (int i = 0; i < 8; i++) begin
      bit [127:0] key;
      bit [31:0]  crc_seed;
      key = rnd128(0);
      crc_seed = rnd(0);
      if (crc32(key, crc_seed) != crc32_serial(key, crc_seed))
        fail("bench CRC forms disagree");
    end
    $display("tb_vsch: test %s, seed %0d, core period %0.3f ns, fabric phase %0.3f ns", test, seed, core_period, fab_phase);
    if (test != "directed" && test != "faults") begin
      int first;
      first = int'(rnd(0) % 4);
      counted_partitions = 8'(1 << first) | 8'(1 << (first + 4));
    end
    case (test)
      "directed": test_directed();
      "random", "faults": test_random(test == "faults");
      "workload": test_workload();
      "hash_rate": test_hash_rate();
      "two_node": test_two_node();
      "hash_two_node": test_hash_two_node();
      "virus": test_virus();
      "reset_core", "reset_fab", "reset_both": test_reset(test != "reset_fab", test != "reset_core");
      "bist": test_bist();
      "stall": test_stall();
      "switch": test_switch();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
