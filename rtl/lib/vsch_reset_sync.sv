// Reset synchronizer

module vsch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  // Both edges pass through two plain flops, so assertion is synchronous too
  always_ff @(posedge clk) begin
    meta   <= rst_n_in;
    stable <= meta;
  end

  // Bypass in test mode so that scan controls the reset directly
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
