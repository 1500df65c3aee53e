// Reset synchronizers of the top, by hand

module vsch_top (core_clk, fab_clk, core_rst_n, fab_rst_n, scan_en, test_mode, scan_in, scan_out,
  lk0_req_valid, lk0_req_ready, vl0_rsp_valid, vl0_req_valid, ahb_hsel, ahb_hreadyout);
  input core_clk;
  input fab_clk;
  input core_rst_n;
  input fab_rst_n;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  input lk0_req_valid;
  output lk0_req_ready;
  input vl0_rsp_valid;
  output vl0_req_valid;
  input ahb_hsel;
  output ahb_hreadyout;

  wire test_mode_n;
  wire core_meta_n, core_meta, core_stable_n, core_stable, core_rst_sync_n;
  wire fab_meta_n, fab_meta, fab_stable_n, fab_stable, fab_rst_sync_n;
  wire core_fab_meta_n, core_fab_meta, core_fab_stable_n, core_fab_stable, core_rst_fab_n;
  wire fab_core_meta_n, fab_core_meta, fab_core_stable_n, fab_core_stable, fab_rst_core_n;
  wire core_user_n, fab_user_n, bridge_core_n, bridge_fab_n;

  INVx1_ASAP7_75t_L test_inv (.A(test_mode), .Y(test_mode_n));

  // core_rst_n in core_clk
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_reset.u_core_sync.meta$_DFF_P_  (.CLK(core_clk), .D(core_rst_n), .QN(core_meta_n));
  INVx1_ASAP7_75t_L core_meta_inv (.A(core_meta_n), .Y(core_meta));
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_reset.u_core_sync.stable$_DFF_P_  (.CLK(core_clk), .D(core_meta), .QN(core_stable_n));
  INVx1_ASAP7_75t_L core_stable_inv (.A(core_stable_n), .Y(core_stable));
  AO22x1_ASAP7_75t_L core_bypass (.A1(test_mode), .A2(core_rst_n), .B1(test_mode_n), .B2(core_stable), .Y(core_rst_sync_n));

  // fab_rst_n in fab_clk
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_reset.u_fab_sync.meta$_DFF_P_  (.CLK(fab_clk), .D(fab_rst_n), .QN(fab_meta_n));
  INVx1_ASAP7_75t_L fab_meta_inv (.A(fab_meta_n), .Y(fab_meta));
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_reset.u_fab_sync.stable$_DFF_P_  (.CLK(fab_clk), .D(fab_meta), .QN(fab_stable_n));
  INVx1_ASAP7_75t_L fab_stable_inv (.A(fab_stable_n), .Y(fab_stable));
  AO22x1_ASAP7_75t_L fab_bypass (.A1(test_mode), .A2(fab_rst_n), .B1(test_mode_n), .B2(fab_stable), .Y(fab_rst_sync_n));

  // core_rst_n in fab_clk
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_reset.u_core_in_fab_sync.meta$_DFF_P_  (.CLK(fab_clk), .D(core_rst_n), .QN(core_fab_meta_n));
  INVx1_ASAP7_75t_L core_fab_meta_inv (.A(core_fab_meta_n), .Y(core_fab_meta));
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_reset.u_core_in_fab_sync.stable$_DFF_P_  (.CLK(fab_clk), .D(core_fab_meta), .QN(core_fab_stable_n));
  INVx1_ASAP7_75t_L core_fab_stable_inv (.A(core_fab_stable_n), .Y(core_fab_stable));
  AO22x1_ASAP7_75t_L core_fab_bypass (.A1(test_mode), .A2(core_rst_n), .B1(test_mode_n), .B2(core_fab_stable), .Y(core_rst_fab_n));

  // fab_rst_n in core_clk
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_reset.u_fab_in_core_sync.meta$_DFF_P_  (.CLK(core_clk), .D(fab_rst_n), .QN(fab_core_meta_n));
  INVx1_ASAP7_75t_L fab_core_meta_inv (.A(fab_core_meta_n), .Y(fab_core_meta));
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_reset.u_fab_in_core_sync.stable$_DFF_P_  (.CLK(core_clk), .D(fab_core_meta), .QN(fab_core_stable_n));
  INVx1_ASAP7_75t_L fab_core_stable_inv (.A(fab_core_stable_n), .Y(fab_core_stable));
  AO22x1_ASAP7_75t_L fab_core_bypass (.A1(test_mode), .A2(fab_rst_n), .B1(test_mode_n), .B2(fab_core_stable), .Y(fab_rst_core_n));

  // One register of each domain behind the synchronized resets
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_regs.enable_q$_DFF_P_  (.CLK(core_clk), .D(core_rst_sync_n), .QN(core_user_n));
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_ahb.state_q$_DFF_P_  (.CLK(fab_clk), .D(fab_rst_sync_n), .QN(fab_user_n));
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_bridge.idle_q$_DFF_P_  (.CLK(core_clk), .D(fab_rst_core_n), .QN(bridge_core_n));
  DFFHQNx1_ASAP7_75t_L \u_ctrl.u_ahb.idle_q$_DFF_P_  (.CLK(fab_clk), .D(core_rst_fab_n), .QN(bridge_fab_n));
  INVx1_ASAP7_75t_L core_out (.A(core_user_n), .Y(lk0_req_ready));
  INVx1_ASAP7_75t_L link_out (.A(bridge_core_n), .Y(vl0_req_valid));
  INVx1_ASAP7_75t_L fab_out (.A(fab_user_n), .Y(ahb_hreadyout));
  INVx1_ASAP7_75t_L scan_chain_out (.A(bridge_fab_n), .Y(scan_out));
endmodule
