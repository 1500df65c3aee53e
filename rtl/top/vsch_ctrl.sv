// Register, reset and test control

module vsch_ctrl (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic         ahb_active,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         cg_test,
  output logic [7:0]   stop_rst_n,
  output logic         enable,
  output logic [8:0]   allowance,
  output logic         desc_load_valid,
  output logic [2:0]   desc_load_index,
  output logic         desc_load_last,
  output logic [61:0]  desc_load_data,
  output logic [7:0]   rb_valid,
  output logic [7:0]   rb_write,
  output logic [31:0]  rb_addr,
  output logic [255:0] rb_wdata,
  input  logic [7:0]   rb_rvalid,
  input  logic [255:0] rb_rdata
);

  logic        core_rst_sync_n;
  logic        fab_rst_sync_n;
  logic        core_rst_fab_n;
  logic        fab_rst_core_n;

  logic        bridge_req;
  logic [9:0]  bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;

  logic        access_valid;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_ready;
  logic        access_done;
  logic [31:0] access_rdata;

  logic        bus_valid;
  logic        bus_broadcast;
  logic [2:0]  bus_target;
  logic        bus_write;
  logic [3:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;

  vsch_reset_ctrl u_reset (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .fab_rst_sync_n  (fab_rst_sync_n),
    .core_rst_fab_n  (core_rst_fab_n),
    .fab_rst_core_n  (fab_rst_core_n),
    .stop_rst_n      (stop_rst_n),
    .cg_test         (cg_test)
  );

  vsch_ahb_slave u_ahb (
    .fab_clk       (fab_clk),
    .cg_test       (cg_test),
    .rst_n         (fab_rst_sync_n),
    .core_rst_n    (core_rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_active    (ahb_active),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (access_rdata)
  );

  vsch_bridge_core u_bridge (
    .core_clk     (core_clk),
    .cg_test      (cg_test),
    .core_rst_n   (core_rst_sync_n),
    .fab_rst_n    (fab_rst_core_n),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_ready (access_ready),
    .access_done  (access_done)
  );

  vsch_regs u_regs (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .cg_test         (cg_test),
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

  vsch_reg_bus u_bus (
    .core_clk      (core_clk),
    .cg_test       (cg_test),
    .stop_rst_n    (stop_rst_n),
    .bus_valid     (bus_valid),
    .bus_broadcast (bus_broadcast),
    .bus_target    (bus_target),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rvalid    (bus_rvalid),
    .bus_rdata     (bus_rdata),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_rvalid     (rb_rvalid),
    .rb_rdata      (rb_rdata)
  );

endmodule
