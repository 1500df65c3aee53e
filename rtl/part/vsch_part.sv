// Lookup partition

module vsch_part #(
  parameter int QUEUE_DEPTH = 28
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         prq_valid,
  input  logic [172:0] prq_data,
  output logic [1:0]   prq_ready,
  output logic         prs_valid,
  output logic [54:0]  prs_data,
  input  logic [7:0]   prs_credit,
  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [3:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_rvalid,
  output logic [31:0]  rb_rdata,
  input  logic [2:0]   part_id,
  output logic         vl0_req_valid,
  output logic [23:0]  vl0_req_node,
  output logic [7:0]   vl0_req_tag,
  input  logic         vl0_req_credit,
  output logic         vl0_link_en,
  input  logic         vl0_rsp_valid,
  input  logic         vl0_rsp_last,
  input  logic [7:0]   vl0_rsp_tag,
  input  logic [127:0] vl0_rsp_data,
  input  logic         vl0_rsp_err,
  output logic         vl1_req_valid,
  output logic [23:0]  vl1_req_node,
  output logic [7:0]   vl1_req_tag,
  input  logic         vl1_req_credit,
  output logic         vl1_link_en,
  input  logic         vl1_rsp_valid,
  input  logic         vl1_rsp_last,
  input  logic [7:0]   vl1_rsp_tag,
  input  logic [127:0] vl1_rsp_data,
  input  logic         vl1_rsp_err
);

  logic         cg_test;
  logic         rst_n_west;
  logic         rst_n_east;
  logic         rst_n_shell;
  logic         in_ready_west;
  logic         in_ready_east;
  logic         in_valid_west;
  logic         in_valid_east;
  logic [171:0] in_data;
  logic         res_valid_west;
  logic [2:0]   res_port_west;
  logic [47:0]  res_data_west;
  logic         res_grant_west;
  logic         res_valid_east;
  logic [2:0]   res_port_east;
  logic [47:0]  res_data_east;
  logic         res_grant_east;
  logic [7:0]   credit_avail;
  logic [7:0]   assured_west;
  logic [7:0]   assured_east;
  logic [5:0]   bank_time;
  logic [31:0]  result_limit;
  logic         adm_close;
  logic         idle_west;
  logic         idle_east;
  logic         issue_west;
  logic         issue_east;
  logic         stray_west;
  logic         stray_east;
  logic         order_west;
  logic         order_east;
  logic [5:0]   queue_count_west;
  logic [5:0]   queue_count_east;
  logic         bist_start;
  logic [7:0]   bist_status;
  logic         bist_mode;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wbit;
  logic [127:0] key_rdata_west;
  logic [63:0]  ctx_rdata_west;
  logic [127:0] key_rdata_east;
  logic [63:0]  ctx_rdata_east;

  // Hold the clock gates open in shift and in test mode
  assign cg_test = scan_en | test_mode;

  // Tie the chain outputs, which the flow connects when it stitches the chains
  assign scan_out = '0;

  // Reset stages and link enables
  vsch_part_reset u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rst_n_west   (rst_n_west),
    .rst_n_east   (rst_n_east),
    .rst_n_shell  (rst_n_shell),
    .link_en_west (vl0_link_en),
    .link_en_east (vl1_link_en)
  );

  // Lookup input
  vsch_lookup_demux u_lookup_demux (
    .prq_valid     (prq_valid),
    .prq_data      (prq_data),
    .prq_ready     (prq_ready),
    .in_ready_west (in_ready_west),
    .in_ready_east (in_ready_east),
    .in_valid_west (in_valid_west),
    .in_valid_east (in_valid_east),
    .in_data       (in_data)
  );

  // West vault engine
  vsch_vault #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_vault_w (
    .core_clk     (core_clk),
    .rst_n        (rst_n_west),
    .cg_test      (cg_test),
    .in_valid     (in_valid_west),
    .in_ready     (in_ready_west),
    .in_data      (in_data),
    .req_valid    (vl0_req_valid),
    .req_node     (vl0_req_node),
    .req_tag      (vl0_req_tag),
    .req_credit   (vl0_req_credit),
    .rsp_valid    (vl0_rsp_valid),
    .rsp_last     (vl0_rsp_last),
    .rsp_tag      (vl0_rsp_tag),
    .rsp_data     (vl0_rsp_data),
    .rsp_err      (vl0_rsp_err),
    .res_valid    (res_valid_west),
    .res_port     (res_port_west),
    .res_data     (res_data_west),
    .res_grant    (res_grant_west),
    .credit_avail (credit_avail),
    .res_assured  (assured_west),
    .bank_time    (bank_time),
    .adm_close    (adm_close),
    .idle         (idle_west),
    .ev_issue     (issue_west),
    .ev_stray     (stray_west),
    .ev_order     (order_west),
    .queue_count  (queue_count_west),
    .bist_mode    (bist_mode),
    .bist_key_ce  (bist_ce),
    .bist_ctx_ce  (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .key_rdata    (key_rdata_west),
    .ctx_rdata    (ctx_rdata_west)
  );

  // East vault engine
  vsch_vault #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_vault_e (
    .core_clk     (core_clk),
    .rst_n        (rst_n_east),
    .cg_test      (cg_test),
    .in_valid     (in_valid_east),
    .in_ready     (in_ready_east),
    .in_data      (in_data),
    .req_valid    (vl1_req_valid),
    .req_node     (vl1_req_node),
    .req_tag      (vl1_req_tag),
    .req_credit   (vl1_req_credit),
    .rsp_valid    (vl1_rsp_valid),
    .rsp_last     (vl1_rsp_last),
    .rsp_tag      (vl1_rsp_tag),
    .rsp_data     (vl1_rsp_data),
    .rsp_err      (vl1_rsp_err),
    .res_valid    (res_valid_east),
    .res_port     (res_port_east),
    .res_data     (res_data_east),
    .res_grant    (res_grant_east),
    .credit_avail (credit_avail),
    .res_assured  (assured_east),
    .bank_time    (bank_time),
    .adm_close    (adm_close),
    .idle         (idle_east),
    .ev_issue     (issue_east),
    .ev_stray     (stray_east),
    .ev_order     (order_east),
    .queue_count  (queue_count_east),
    .bist_mode    (bist_mode),
    .bist_key_ce  (bist_ce),
    .bist_ctx_ce  (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .key_rdata    (key_rdata_east),
    .ctx_rdata    (ctx_rdata_east)
  );

  // Result merge
  vsch_result_merge u_result_merge (
    .core_clk       (core_clk),
    .rst_n          (rst_n_shell),
    .cg_test        (cg_test),
    .part_id        (part_id),
    .result_limit   (result_limit),
    .res_valid_west (res_valid_west),
    .res_port_west  (res_port_west),
    .res_data_west  (res_data_west),
    .res_grant_west (res_grant_west),
    .res_valid_east (res_valid_east),
    .res_port_east  (res_port_east),
    .res_data_east  (res_data_east),
    .res_grant_east (res_grant_east),
    .credit_avail   (credit_avail),
    .assured_west   (assured_west),
    .assured_east   (assured_east),
    .prs_credit     (prs_credit),
    .prs_valid      (prs_valid),
    .prs_data       (prs_data)
  );

  // Register slice
  vsch_register_slice u_register_slice (
    .core_clk         (core_clk),
    .rst_n            (rst_n_shell),
    .rb_valid         (rb_valid),
    .rb_write         (rb_write),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_rvalid        (rb_rvalid),
    .rb_rdata         (rb_rdata),
    .issue_west       (issue_west),
    .issue_east       (issue_east),
    .stray_west       (stray_west),
    .stray_east       (stray_east),
    .order_west       (order_west),
    .order_east       (order_east),
    .result_sent      (prs_valid),
    .queue_count_west (queue_count_west),
    .queue_count_east (queue_count_east),
    .bist_status      (bist_status),
    .bist_start       (bist_start),
    .bank_time        (bank_time),
    .result_limit     (result_limit)
  );

  // Memory BIST
  vsch_memory_bist u_memory_bist (
    .core_clk       (core_clk),
    .rst_n          (rst_n_shell),
    .start          (bist_start),
    .idle_west      (idle_west),
    .idle_east      (idle_east),
    .key_rdata_west (key_rdata_west),
    .ctx_rdata_west (ctx_rdata_west),
    .key_rdata_east (key_rdata_east),
    .ctx_rdata_east (ctx_rdata_east),
    .adm_close      (adm_close),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .status         (bist_status)
  );

endmodule
