// Two-flop synchronizer

module vsch_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Sample twice, no reset
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
