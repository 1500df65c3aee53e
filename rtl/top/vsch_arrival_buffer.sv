// Arrival buffer

module vsch_arrival_buffer #(
  parameter int WIDTH = 173
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             cg_test,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  vsch_lane_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_ready_next (),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_pop       (out_pop),
    .out_data      (out_data)
  );

endmodule
