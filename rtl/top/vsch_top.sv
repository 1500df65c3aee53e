// Rize-VSCH top

module vsch_top (
  input  logic           core_clk,
  input  logic           fab_clk,
  input  logic           core_rst_n,
  input  logic           fab_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,

  // Scan chains 0 to 67 are the top's own and are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [227:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [227:0]   scan_out,

  // AHB-Lite slave, which ignores burst, protection and address bits 31 to 12
  input  logic           ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,

  // Lookup port 0
  input  logic           lk0_req_valid,
  output logic           lk0_req_ready,
  input  logic [175:0]   lk0_req_data,
  output logic           lk0_res_valid,
  input  logic           lk0_res_ready,
  output logic [47:0]    lk0_res_data,

  // Lookup port 1
  input  logic           lk1_req_valid,
  output logic           lk1_req_ready,
  input  logic [175:0]   lk1_req_data,
  output logic           lk1_res_valid,
  input  logic           lk1_res_ready,
  output logic [47:0]    lk1_res_data,

  // Lookup port 2
  input  logic           lk2_req_valid,
  output logic           lk2_req_ready,
  input  logic [175:0]   lk2_req_data,
  output logic           lk2_res_valid,
  input  logic           lk2_res_ready,
  output logic [47:0]    lk2_res_data,

  // Lookup port 3
  input  logic           lk3_req_valid,
  output logic           lk3_req_ready,
  input  logic [175:0]   lk3_req_data,
  output logic           lk3_res_valid,
  input  logic           lk3_res_ready,
  output logic [47:0]    lk3_res_data,

  // Lookup port 4
  input  logic           lk4_req_valid,
  output logic           lk4_req_ready,
  input  logic [175:0]   lk4_req_data,
  output logic           lk4_res_valid,
  input  logic           lk4_res_ready,
  output logic [47:0]    lk4_res_data,

  // Lookup port 5
  input  logic           lk5_req_valid,
  output logic           lk5_req_ready,
  input  logic [175:0]   lk5_req_data,
  output logic           lk5_res_valid,
  input  logic           lk5_res_ready,
  output logic [47:0]    lk5_res_data,

  // Lookup port 6
  input  logic           lk6_req_valid,
  output logic           lk6_req_ready,
  input  logic [175:0]   lk6_req_data,
  output logic           lk6_res_valid,
  input  logic           lk6_res_ready,
  output logic [47:0]    lk6_res_data,

  // Lookup port 7
  input  logic           lk7_req_valid,
  output logic           lk7_req_ready,
  input  logic [175:0]   lk7_req_data,
  output logic           lk7_res_valid,
  input  logic           lk7_res_ready,
  output logic [47:0]    lk7_res_data,

  // Vault link 0
  output logic           vl0_req_valid,
  output logic [23:0]    vl0_req_node,
  output logic [7:0]     vl0_req_tag,
  input  logic           vl0_req_credit,
  output logic           vl0_link_en,
  input  logic           vl0_rsp_valid,
  input  logic           vl0_rsp_last,
  input  logic [7:0]     vl0_rsp_tag,
  input  logic [127:0]   vl0_rsp_data,
  input  logic           vl0_rsp_err,

  // Vault link 1
  output logic           vl1_req_valid,
  output logic [23:0]    vl1_req_node,
  output logic [7:0]     vl1_req_tag,
  input  logic           vl1_req_credit,
  output logic           vl1_link_en,
  input  logic           vl1_rsp_valid,
  input  logic           vl1_rsp_last,
  input  logic [7:0]     vl1_rsp_tag,
  input  logic [127:0]   vl1_rsp_data,
  input  logic           vl1_rsp_err,

  // Vault link 2
  output logic           vl2_req_valid,
  output logic [23:0]    vl2_req_node,
  output logic [7:0]     vl2_req_tag,
  input  logic           vl2_req_credit,
  output logic           vl2_link_en,
  input  logic           vl2_rsp_valid,
  input  logic           vl2_rsp_last,
  input  logic [7:0]     vl2_rsp_tag,
  input  logic [127:0]   vl2_rsp_data,
  input  logic           vl2_rsp_err,

  // Vault link 3
  output logic           vl3_req_valid,
  output logic [23:0]    vl3_req_node,
  output logic [7:0]     vl3_req_tag,
  input  logic           vl3_req_credit,
  output logic           vl3_link_en,
  input  logic           vl3_rsp_valid,
  input  logic           vl3_rsp_last,
  input  logic [7:0]     vl3_rsp_tag,
  input  logic [127:0]   vl3_rsp_data,
  input  logic           vl3_rsp_err,

  // Vault link 4
  output logic           vl4_req_valid,
  output logic [23:0]    vl4_req_node,
  output logic [7:0]     vl4_req_tag,
  input  logic           vl4_req_credit,
  output logic           vl4_link_en,
  input  logic           vl4_rsp_valid,
  input  logic           vl4_rsp_last,
  input  logic [7:0]     vl4_rsp_tag,
  input  logic [127:0]   vl4_rsp_data,
  input  logic           vl4_rsp_err,

  // Vault link 5
  output logic           vl5_req_valid,
  output logic [23:0]    vl5_req_node,
  output logic [7:0]     vl5_req_tag,
  input  logic           vl5_req_credit,
  output logic           vl5_link_en,
  input  logic           vl5_rsp_valid,
  input  logic           vl5_rsp_last,
  input  logic [7:0]     vl5_rsp_tag,
  input  logic [127:0]   vl5_rsp_data,
  input  logic           vl5_rsp_err,

  // Vault link 6
  output logic           vl6_req_valid,
  output logic [23:0]    vl6_req_node,
  output logic [7:0]     vl6_req_tag,
  input  logic           vl6_req_credit,
  output logic           vl6_link_en,
  input  logic           vl6_rsp_valid,
  input  logic           vl6_rsp_last,
  input  logic [7:0]     vl6_rsp_tag,
  input  logic [127:0]   vl6_rsp_data,
  input  logic           vl6_rsp_err,

  // Vault link 7
  output logic           vl7_req_valid,
  output logic [23:0]    vl7_req_node,
  output logic [7:0]     vl7_req_tag,
  input  logic           vl7_req_credit,
  output logic           vl7_link_en,
  input  logic           vl7_rsp_valid,
  input  logic           vl7_rsp_last,
  input  logic [7:0]     vl7_rsp_tag,
  input  logic [127:0]   vl7_rsp_data,
  input  logic           vl7_rsp_err,

  // Vault link 8
  output logic           vl8_req_valid,
  output logic [23:0]    vl8_req_node,
  output logic [7:0]     vl8_req_tag,
  input  logic           vl8_req_credit,
  output logic           vl8_link_en,
  input  logic           vl8_rsp_valid,
  input  logic           vl8_rsp_last,
  input  logic [7:0]     vl8_rsp_tag,
  input  logic [127:0]   vl8_rsp_data,
  input  logic           vl8_rsp_err,

  // Vault link 9
  output logic           vl9_req_valid,
  output logic [23:0]    vl9_req_node,
  output logic [7:0]     vl9_req_tag,
  input  logic           vl9_req_credit,
  output logic           vl9_link_en,
  input  logic           vl9_rsp_valid,
  input  logic           vl9_rsp_last,
  input  logic [7:0]     vl9_rsp_tag,
  input  logic [127:0]   vl9_rsp_data,
  input  logic           vl9_rsp_err,

  // Vault link 10
  output logic           vl10_req_valid,
  output logic [23:0]    vl10_req_node,
  output logic [7:0]     vl10_req_tag,
  input  logic           vl10_req_credit,
  output logic           vl10_link_en,
  input  logic           vl10_rsp_valid,
  input  logic           vl10_rsp_last,
  input  logic [7:0]     vl10_rsp_tag,
  input  logic [127:0]   vl10_rsp_data,
  input  logic           vl10_rsp_err,

  // Vault link 11
  output logic           vl11_req_valid,
  output logic [23:0]    vl11_req_node,
  output logic [7:0]     vl11_req_tag,
  input  logic           vl11_req_credit,
  output logic           vl11_link_en,
  input  logic           vl11_rsp_valid,
  input  logic           vl11_rsp_last,
  input  logic [7:0]     vl11_rsp_tag,
  input  logic [127:0]   vl11_rsp_data,
  input  logic           vl11_rsp_err,

  // Vault link 12
  output logic           vl12_req_valid,
  output logic [23:0]    vl12_req_node,
  output logic [7:0]     vl12_req_tag,
  input  logic           vl12_req_credit,
  output logic           vl12_link_en,
  input  logic           vl12_rsp_valid,
  input  logic           vl12_rsp_last,
  input  logic [7:0]     vl12_rsp_tag,
  input  logic [127:0]   vl12_rsp_data,
  input  logic           vl12_rsp_err,

  // Vault link 13
  output logic           vl13_req_valid,
  output logic [23:0]    vl13_req_node,
  output logic [7:0]     vl13_req_tag,
  input  logic           vl13_req_credit,
  output logic           vl13_link_en,
  input  logic           vl13_rsp_valid,
  input  logic           vl13_rsp_last,
  input  logic [7:0]     vl13_rsp_tag,
  input  logic [127:0]   vl13_rsp_data,
  input  logic           vl13_rsp_err,

  // Vault link 14
  output logic           vl14_req_valid,
  output logic [23:0]    vl14_req_node,
  output logic [7:0]     vl14_req_tag,
  input  logic           vl14_req_credit,
  output logic           vl14_link_en,
  input  logic           vl14_rsp_valid,
  input  logic           vl14_rsp_last,
  input  logic [7:0]     vl14_rsp_tag,
  input  logic [127:0]   vl14_rsp_data,
  input  logic           vl14_rsp_err,

  // Vault link 15
  output logic           vl15_req_valid,
  output logic [23:0]    vl15_req_node,
  output logic [7:0]     vl15_req_tag,
  input  logic           vl15_req_credit,
  output logic           vl15_link_en,
  input  logic           vl15_rsp_valid,
  input  logic           vl15_rsp_last,
  input  logic [7:0]     vl15_rsp_tag,
  input  logic [127:0]   vl15_rsp_data,
  input  logic           vl15_rsp_err
);

  logic           cg_test;
  logic [7:0]     stop_rst_n;
  logic           enable;
  logic [8:0]     allowance;
  logic           desc_load_valid;
  logic [2:0]     desc_load_index;
  logic           desc_load_last;
  logic [61:0]    desc_load_data;

  logic [7:0]     lk_req_valid;
  logic [7:0]     lk_req_ready;
  logic [1407:0]  lk_req_data;
  logic [7:0]     lk_res_valid;
  logic [7:0]     lk_res_ready;
  logic [383:0]   lk_res_data;

  logic [7:0]     prq_valid;
  logic [1383:0]  prq_data;
  logic [15:0]    prq_ready;
  logic [7:0]     prs_valid;
  logic [439:0]   prs_data;
  logic [63:0]    prs_credit;

  logic [7:0]     rb_valid;
  logic [7:0]     rb_write;
  logic [31:0]    rb_addr;
  logic [255:0]   rb_wdata;
  logic [7:0]     rb_rvalid;
  logic [255:0]   rb_rdata;

  // Gather the lookup ports
  assign lk_req_valid = {
    lk7_req_valid,
    lk6_req_valid,
    lk5_req_valid,
    lk4_req_valid,
    lk3_req_valid,
    lk2_req_valid,
    lk1_req_valid,
    lk0_req_valid
  };

  assign lk_req_data = {
    lk7_req_data,
    lk6_req_data,
    lk5_req_data,
    lk4_req_data,
    lk3_req_data,
    lk2_req_data,
    lk1_req_data,
    lk0_req_data
  };

  assign lk_res_ready = {
    lk7_res_ready,
    lk6_res_ready,
    lk5_res_ready,
    lk4_res_ready,
    lk3_res_ready,
    lk2_res_ready,
    lk1_res_ready,
    lk0_res_ready
  };

  assign {
    lk7_req_ready,
    lk6_req_ready,
    lk5_req_ready,
    lk4_req_ready,
    lk3_req_ready,
    lk2_req_ready,
    lk1_req_ready,
    lk0_req_ready
  } = lk_req_ready;

  assign {
    lk7_res_valid,
    lk6_res_valid,
    lk5_res_valid,
    lk4_res_valid,
    lk3_res_valid,
    lk2_res_valid,
    lk1_res_valid,
    lk0_res_valid
  } = lk_res_valid;

  assign {
    lk7_res_data,
    lk6_res_data,
    lk5_res_data,
    lk4_res_data,
    lk3_res_data,
    lk2_res_data,
    lk1_res_data,
    lk0_res_data
  } = lk_res_data;

  // Tie off the top's own scan chains
  assign scan_out[67:0] = 68'd0;

  vsch_ctrl u_ctrl (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr[11:0]),
    .ahb_active      (ahb_htrans[1]),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .cg_test         (cg_test),
    .stop_rst_n      (stop_rst_n),
    .enable          (enable),
    .allowance       (allowance),
    .desc_load_valid (desc_load_valid),
    .desc_load_index (desc_load_index),
    .desc_load_last  (desc_load_last),
    .desc_load_data  (desc_load_data),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_rvalid       (rb_rvalid),
    .rb_rdata        (rb_rdata)
  );

  vsch_band u_band (
    .core_clk        (core_clk),
    .cg_test         (cg_test),
    .stop_rst_n      (stop_rst_n),
    .lk_req_valid    (lk_req_valid),
    .lk_req_ready    (lk_req_ready),
    .lk_req_data     (lk_req_data),
    .lk_res_valid    (lk_res_valid),
    .lk_res_ready    (lk_res_ready),
    .lk_res_data     (lk_res_data),
    .prq_valid       (prq_valid),
    .prq_data        (prq_data),
    .prq_ready       (prq_ready),
    .prs_valid       (prs_valid),
    .prs_data        (prs_data),
    .prs_credit      (prs_credit),
    .enable          (enable),
    .allowance       (allowance),
    .desc_load_valid (desc_load_valid),
    .desc_load_index (desc_load_index),
    .desc_load_last  (desc_load_last),
    .desc_load_data  (desc_load_data)
  );

  vsch_part u_part0 (
    .core_clk       (core_clk),
    .core_rst_n     (stop_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[87:68]),
    .scan_out       (scan_out[87:68]),
    .prq_valid      (prq_valid[0]),
    .prq_data       (prq_data[172:0]),
    .prq_ready      (prq_ready[1:0]),
    .prs_valid      (prs_valid[0]),
    .prs_data       (prs_data[54:0]),
    .prs_credit     (prs_credit[7:0]),
    .rb_valid       (rb_valid[0]),
    .rb_write       (rb_write[0]),
    .rb_addr        (rb_addr[3:0]),
    .rb_wdata       (rb_wdata[31:0]),
    .rb_rvalid      (rb_rvalid[0]),
    .rb_rdata       (rb_rdata[31:0]),
    .part_id        (3'd0),
    .vl0_req_valid  (vl0_req_valid),
    .vl0_req_node   (vl0_req_node),
    .vl0_req_tag    (vl0_req_tag),
    .vl0_req_credit (vl0_req_credit),
    .vl0_link_en    (vl0_link_en),
    .vl0_rsp_valid  (vl0_rsp_valid),
    .vl0_rsp_last   (vl0_rsp_last),
    .vl0_rsp_tag    (vl0_rsp_tag),
    .vl0_rsp_data   (vl0_rsp_data),
    .vl0_rsp_err    (vl0_rsp_err),
    .vl1_req_valid  (vl1_req_valid),
    .vl1_req_node   (vl1_req_node),
    .vl1_req_tag    (vl1_req_tag),
    .vl1_req_credit (vl1_req_credit),
    .vl1_link_en    (vl1_link_en),
    .vl1_rsp_valid  (vl1_rsp_valid),
    .vl1_rsp_last   (vl1_rsp_last),
    .vl1_rsp_tag    (vl1_rsp_tag),
    .vl1_rsp_data   (vl1_rsp_data),
    .vl1_rsp_err    (vl1_rsp_err)
  );

  vsch_part u_part1 (
    .core_clk       (core_clk),
    .core_rst_n     (stop_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[107:88]),
    .scan_out       (scan_out[107:88]),
    .prq_valid      (prq_valid[1]),
    .prq_data       (prq_data[345:173]),
    .prq_ready      (prq_ready[3:2]),
    .prs_valid      (prs_valid[1]),
    .prs_data       (prs_data[109:55]),
    .prs_credit     (prs_credit[15:8]),
    .rb_valid       (rb_valid[1]),
    .rb_write       (rb_write[1]),
    .rb_addr        (rb_addr[7:4]),
    .rb_wdata       (rb_wdata[63:32]),
    .rb_rvalid      (rb_rvalid[1]),
    .rb_rdata       (rb_rdata[63:32]),
    .part_id        (3'd1),
    .vl0_req_valid  (vl2_req_valid),
    .vl0_req_node   (vl2_req_node),
    .vl0_req_tag    (vl2_req_tag),
    .vl0_req_credit (vl2_req_credit),
    .vl0_link_en    (vl2_link_en),
    .vl0_rsp_valid  (vl2_rsp_valid),
    .vl0_rsp_last   (vl2_rsp_last),
    .vl0_rsp_tag    (vl2_rsp_tag),
    .vl0_rsp_data   (vl2_rsp_data),
    .vl0_rsp_err    (vl2_rsp_err),
    .vl1_req_valid  (vl3_req_valid),
    .vl1_req_node   (vl3_req_node),
    .vl1_req_tag    (vl3_req_tag),
    .vl1_req_credit (vl3_req_credit),
    .vl1_link_en    (vl3_link_en),
    .vl1_rsp_valid  (vl3_rsp_valid),
    .vl1_rsp_last   (vl3_rsp_last),
    .vl1_rsp_tag    (vl3_rsp_tag),
    .vl1_rsp_data   (vl3_rsp_data),
    .vl1_rsp_err    (vl3_rsp_err)
  );

  vsch_part u_part2 (
    .core_clk       (core_clk),
    .core_rst_n     (stop_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[127:108]),
    .scan_out       (scan_out[127:108]),
    .prq_valid      (prq_valid[2]),
    .prq_data       (prq_data[518:346]),
    .prq_ready      (prq_ready[5:4]),
    .prs_valid      (prs_valid[2]),
    .prs_data       (prs_data[164:110]),
    .prs_credit     (prs_credit[23:16]),
    .rb_valid       (rb_valid[2]),
    .rb_write       (rb_write[2]),
    .rb_addr        (rb_addr[11:8]),
    .rb_wdata       (rb_wdata[95:64]),
    .rb_rvalid      (rb_rvalid[2]),
    .rb_rdata       (rb_rdata[95:64]),
    .part_id        (3'd2),
    .vl0_req_valid  (vl4_req_valid),
    .vl0_req_node   (vl4_req_node),
    .vl0_req_tag    (vl4_req_tag),
    .vl0_req_credit (vl4_req_credit),
    .vl0_link_en    (vl4_link_en),
    .vl0_rsp_valid  (vl4_rsp_valid),
    .vl0_rsp_last   (vl4_rsp_last),
    .vl0_rsp_tag    (vl4_rsp_tag),
    .vl0_rsp_data   (vl4_rsp_data),
    .vl0_rsp_err    (vl4_rsp_err),
    .vl1_req_valid  (vl5_req_valid),
    .vl1_req_node   (vl5_req_node),
    .vl1_req_tag    (vl5_req_tag),
    .vl1_req_credit (vl5_req_credit),
    .vl1_link_en    (vl5_link_en),
    .vl1_rsp_valid  (vl5_rsp_valid),
    .vl1_rsp_last   (vl5_rsp_last),
    .vl1_rsp_tag    (vl5_rsp_tag),
    .vl1_rsp_data   (vl5_rsp_data),
    .vl1_rsp_err    (vl5_rsp_err)
  );

  vsch_part u_part3 (
    .core_clk       (core_clk),
    .core_rst_n     (stop_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[147:128]),
    .scan_out       (scan_out[147:128]),
    .prq_valid      (prq_valid[3]),
    .prq_data       (prq_data[691:519]),
    .prq_ready      (prq_ready[7:6]),
    .prs_valid      (prs_valid[3]),
    .prs_data       (prs_data[219:165]),
    .prs_credit     (prs_credit[31:24]),
    .rb_valid       (rb_valid[3]),
    .rb_write       (rb_write[3]),
    .rb_addr        (rb_addr[15:12]),
    .rb_wdata       (rb_wdata[127:96]),
    .rb_rvalid      (rb_rvalid[3]),
    .rb_rdata       (rb_rdata[127:96]),
    .part_id        (3'd3),
    .vl0_req_valid  (vl6_req_valid),
    .vl0_req_node   (vl6_req_node),
    .vl0_req_tag    (vl6_req_tag),
    .vl0_req_credit (vl6_req_credit),
    .vl0_link_en    (vl6_link_en),
    .vl0_rsp_valid  (vl6_rsp_valid),
    .vl0_rsp_last   (vl6_rsp_last),
    .vl0_rsp_tag    (vl6_rsp_tag),
    .vl0_rsp_data   (vl6_rsp_data),
    .vl0_rsp_err    (vl6_rsp_err),
    .vl1_req_valid  (vl7_req_valid),
    .vl1_req_node   (vl7_req_node),
    .vl1_req_tag    (vl7_req_tag),
    .vl1_req_credit (vl7_req_credit),
    .vl1_link_en    (vl7_link_en),
    .vl1_rsp_valid  (vl7_rsp_valid),
    .vl1_rsp_last   (vl7_rsp_last),
    .vl1_rsp_tag    (vl7_rsp_tag),
    .vl1_rsp_data   (vl7_rsp_data),
    .vl1_rsp_err    (vl7_rsp_err)
  );

  vsch_part u_part4 (
    .core_clk       (core_clk),
    .core_rst_n     (stop_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[167:148]),
    .scan_out       (scan_out[167:148]),
    .prq_valid      (prq_valid[4]),
    .prq_data       (prq_data[864:692]),
    .prq_ready      (prq_ready[9:8]),
    .prs_valid      (prs_valid[4]),
    .prs_data       (prs_data[274:220]),
    .prs_credit     (prs_credit[39:32]),
    .rb_valid       (rb_valid[4]),
    .rb_write       (rb_write[4]),
    .rb_addr        (rb_addr[19:16]),
    .rb_wdata       (rb_wdata[159:128]),
    .rb_rvalid      (rb_rvalid[4]),
    .rb_rdata       (rb_rdata[159:128]),
    .part_id        (3'd4),
    .vl0_req_valid  (vl8_req_valid),
    .vl0_req_node   (vl8_req_node),
    .vl0_req_tag    (vl8_req_tag),
    .vl0_req_credit (vl8_req_credit),
    .vl0_link_en    (vl8_link_en),
    .vl0_rsp_valid  (vl8_rsp_valid),
    .vl0_rsp_last   (vl8_rsp_last),
    .vl0_rsp_tag    (vl8_rsp_tag),
    .vl0_rsp_data   (vl8_rsp_data),
    .vl0_rsp_err    (vl8_rsp_err),
    .vl1_req_valid  (vl9_req_valid),
    .vl1_req_node   (vl9_req_node),
    .vl1_req_tag    (vl9_req_tag),
    .vl1_req_credit (vl9_req_credit),
    .vl1_link_en    (vl9_link_en),
    .vl1_rsp_valid  (vl9_rsp_valid),
    .vl1_rsp_last   (vl9_rsp_last),
    .vl1_rsp_tag    (vl9_rsp_tag),
    .vl1_rsp_data   (vl9_rsp_data),
    .vl1_rsp_err    (vl9_rsp_err)
  );

  vsch_part u_part5 (
    .core_clk       (core_clk),
    .core_rst_n     (stop_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[187:168]),
    .scan_out       (scan_out[187:168]),
    .prq_valid      (prq_valid[5]),
    .prq_data       (prq_data[1037:865]),
    .prq_ready      (prq_ready[11:10]),
    .prs_valid      (prs_valid[5]),
    .prs_data       (prs_data[329:275]),
    .prs_credit     (prs_credit[47:40]),
    .rb_valid       (rb_valid[5]),
    .rb_write       (rb_write[5]),
    .rb_addr        (rb_addr[23:20]),
    .rb_wdata       (rb_wdata[191:160]),
    .rb_rvalid      (rb_rvalid[5]),
    .rb_rdata       (rb_rdata[191:160]),
    .part_id        (3'd5),
    .vl0_req_valid  (vl10_req_valid),
    .vl0_req_node   (vl10_req_node),
    .vl0_req_tag    (vl10_req_tag),
    .vl0_req_credit (vl10_req_credit),
    .vl0_link_en    (vl10_link_en),
    .vl0_rsp_valid  (vl10_rsp_valid),
    .vl0_rsp_last   (vl10_rsp_last),
    .vl0_rsp_tag    (vl10_rsp_tag),
    .vl0_rsp_data   (vl10_rsp_data),
    .vl0_rsp_err    (vl10_rsp_err),
    .vl1_req_valid  (vl11_req_valid),
    .vl1_req_node   (vl11_req_node),
    .vl1_req_tag    (vl11_req_tag),
    .vl1_req_credit (vl11_req_credit),
    .vl1_link_en    (vl11_link_en),
    .vl1_rsp_valid  (vl11_rsp_valid),
    .vl1_rsp_last   (vl11_rsp_last),
    .vl1_rsp_tag    (vl11_rsp_tag),
    .vl1_rsp_data   (vl11_rsp_data),
    .vl1_rsp_err    (vl11_rsp_err)
  );

  vsch_part u_part6 (
    .core_clk       (core_clk),
    .core_rst_n     (stop_rst_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[207:188]),
    .scan_out       (scan_out[207:188]),
    .prq_valid      (prq_valid[6]),
    .prq_data       (prq_data[1210:1038]),
    .prq_ready      (prq_ready[13:12]),
    .prs_valid      (prs_valid[6]),
    .prs_data       (prs_data[384:330]),
    .prs_credit     (prs_credit[55:48]),
    .rb_valid       (rb_valid[6]),
    .rb_write       (rb_write[6]),
    .rb_addr        (rb_addr[27:24]),
    .rb_wdata       (rb_wdata[223:192]),
    .rb_rvalid      (rb_rvalid[6]),
    .rb_rdata       (rb_rdata[223:192]),
    .part_id        (3'd6),
    .vl0_req_valid  (vl12_req_valid),
    .vl0_req_node   (vl12_req_node),
    .vl0_req_tag    (vl12_req_tag),
    .vl0_req_credit (vl12_req_credit),
    .vl0_link_en    (vl12_link_en),
    .vl0_rsp_valid  (vl12_rsp_valid),
    .vl0_rsp_last   (vl12_rsp_last),
    .vl0_rsp_tag    (vl12_rsp_tag),
    .vl0_rsp_data   (vl12_rsp_data),
    .vl0_rsp_err    (vl12_rsp_err),
    .vl1_req_valid  (vl13_req_valid),
    .vl1_req_node   (vl13_req_node),
    .vl1_req_tag    (vl13_req_tag),
    .vl1_req_credit (vl13_req_credit),
    .vl1_link_en    (vl13_link_en),
    .vl1_rsp_valid  (vl13_rsp_valid),
    .vl1_rsp_last   (vl13_rsp_last),
    .vl1_rsp_tag    (vl13_rsp_tag),
    .vl1_rsp_data   (vl13_rsp_data),
    .vl1_rsp_err    (vl13_rsp_err)
  );

  vsch_part u_part7 (
    .core_clk       (core_clk),
    .core_rst_n     (stop_rst_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[227:208]),
    .scan_out       (scan_out[227:208]),
    .prq_valid      (prq_valid[7]),
    .prq_data       (prq_data[1383:1211]),
    .prq_ready      (prq_ready[15:14]),
    .prs_valid      (prs_valid[7]),
    .prs_data       (prs_data[439:385]),
    .prs_credit     (prs_credit[63:56]),
    .rb_valid       (rb_valid[7]),
    .rb_write       (rb_write[7]),
    .rb_addr        (rb_addr[31:28]),
    .rb_wdata       (rb_wdata[255:224]),
    .rb_rvalid      (rb_rvalid[7]),
    .rb_rdata       (rb_rdata[255:224]),
    .part_id        (3'd7),
    .vl0_req_valid  (vl14_req_valid),
    .vl0_req_node   (vl14_req_node),
    .vl0_req_tag    (vl14_req_tag),
    .vl0_req_credit (vl14_req_credit),
    .vl0_link_en    (vl14_link_en),
    .vl0_rsp_valid  (vl14_rsp_valid),
    .vl0_rsp_last   (vl14_rsp_last),
    .vl0_rsp_tag    (vl14_rsp_tag),
    .vl0_rsp_data   (vl14_rsp_data),
    .vl0_rsp_err    (vl14_rsp_err),
    .vl1_req_valid  (vl15_req_valid),
    .vl1_req_node   (vl15_req_node),
    .vl1_req_tag    (vl15_req_tag),
    .vl1_req_credit (vl15_req_credit),
    .vl1_link_en    (vl15_link_en),
    .vl1_rsp_valid  (vl15_rsp_valid),
    .vl1_rsp_last   (vl15_rsp_last),
    .vl1_rsp_tag    (vl15_rsp_tag),
    .vl1_rsp_data   (vl15_rsp_data),
    .vl1_rsp_err    (vl15_rsp_err)
  );

endmodule
