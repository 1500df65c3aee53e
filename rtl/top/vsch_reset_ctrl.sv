// Reset and test control

module vsch_reset_ctrl (
  input  logic       core_clk,
  input  logic       fab_clk,
  input  logic       core_rst_n,
  input  logic       fab_rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic       core_rst_sync_n,
  output logic       fab_rst_sync_n,
  output logic       core_rst_fab_n,
  output logic       fab_rst_core_n,
  output logic [7:0] stop_rst_n,
  output logic       cg_test
);

  // Synchronize each reset in its own clock
  vsch_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  vsch_reset_sync u_fab_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  // Synchronize each reset into the other clock for the bridge
  vsch_reset_sync u_core_in_fab_sync (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_fab_n)
  );

  vsch_reset_sync u_fab_in_core_sync (
    .clk       (core_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_core_n)
  );

  // Pipeline the core reset along the band, one stage per partition pitch
  logic [7:0] tree_q;

  always_ff @(posedge core_clk) begin
    tree_q <= {tree_q[6:0], core_rst_sync_n};
  end

  assign stop_rst_n = tree_q;

  // Hold the clock gates open in shift and test
  assign cg_test = scan_en | test_mode;

endmodule
