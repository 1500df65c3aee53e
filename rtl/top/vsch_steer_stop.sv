// Steering stop

module vsch_steer_stop (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic [2:0]   stop_index,
  input  logic         east_valid,
  input  logic [175:0] east_data,
  output logic         east_pop,
  input  logic         west_valid,
  input  logic [175:0] west_data,
  output logic         west_pop,
  input  logic         local_valid,
  input  logic [175:0] local_data,
  output logic         local_pop,
  output logic         east_out_valid,
  output logic [175:0] east_out_data,
  input  logic         east_out_ready,
  output logic         west_out_valid,
  output logic [175:0] west_out_data,
  input  logic         west_out_ready,
  output logic         prq_valid,
  output logic [172:0] prq_data,
  input  logic [1:0]   prq_ready
);

  logic         east_here;
  logic         west_here;
  logic         local_here;
  logic         local_east;
  logic         local_west;
  logic         part_fire;
  logic [1:0]   vault_open;
  logic [2:0]   part_request;
  logic [2:0]   part_grant;
  logic         part_load;
  logic [172:0] part_next;
  logic         part_clock;
  logic [1:0]   east_request;
  logic [1:0]   east_grant;
  logic         east_fire;
  logic [1:0]   west_request;
  logic [1:0]   west_grant;
  logic         west_fire;

  // Sort each head by its destination partition. A head that waits for a
  // full vault still holds back the lookups behind it in its own buffer,
  // through traffic included; the allowance bounds how many can queue there.
  assign east_here  = east_valid & (east_data[175:173] == stop_index);
  assign west_here  = west_valid & (west_data[175:173] == stop_index);
  assign local_here = local_valid & (local_data[175:173] == stop_index);
  assign local_east = local_valid & (local_data[175:173] > stop_index);
  assign local_west = local_valid & (local_data[175:173] < stop_index);

  // Partition input: a lookup leaves the register when its vault is ready
  assign part_fire = prq_valid & prq_ready[prq_data[172]];

  // Load only lookups whose vault is ready, and never the vault that takes
  // a lookup this cycle, because its ready may fall with that lookup. The
  // register then never waits, so a full vault cannot hold up the other.
  assign vault_open[0] = prq_ready[0] & ~(part_fire & ~prq_data[172]);
  assign vault_open[1] = prq_ready[1] & ~(part_fire & prq_data[172]);

  assign part_request[0] = east_here & vault_open[east_data[172]];
  assign part_request[1] = west_here & vault_open[west_data[172]];
  assign part_request[2] = local_here & vault_open[local_data[172]];
  assign part_load       = (~prq_valid | part_fire) & (part_request != '0);

  vsch_band_arbiter #(
    .WIDTH (3)
  ) u_part_arbiter (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .request  (part_request),
    .advance  (part_load),
    .grant    (part_grant)
  );

  always_comb begin
    part_next = local_data[172:0];
    if (part_grant[0]) begin
      part_next = east_data[172:0];
    end else if (part_grant[1]) begin
      part_next = west_data[172:0];
    end
  end

  vsch_clock_gate u_part_gate (
    .clk         (core_clk),
    .enable      (part_load),
    .test_enable (cg_test),
    .gclk        (part_clock)
  );

  always_ff @(posedge part_clock) begin
    prq_data <= part_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prq_valid <= 1'b0;
    end else begin
      prq_valid <= part_load | (prq_valid & ~part_fire);
    end
  end

  // Onward east lane: through traffic and the local port
  assign east_request = {local_east, east_valid & ~east_here};

  vsch_band_arbiter #(
    .WIDTH (2)
  ) u_east_arbiter (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .request  (east_request),
    .advance  (east_fire),
    .grant    (east_grant)
  );

  assign east_out_valid = (east_request != '0);
  assign east_out_data  = east_grant[0] ? east_data : local_data;
  assign east_fire      = east_out_valid & east_out_ready;

  // Onward west lane
  assign west_request = {local_west, west_valid & ~west_here};

  vsch_band_arbiter #(
    .WIDTH (2)
  ) u_west_arbiter (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .request  (west_request),
    .advance  (west_fire),
    .grant    (west_grant)
  );

  assign west_out_valid = (west_request != '0);
  assign west_out_data  = west_grant[0] ? west_data : local_data;
  assign west_fire      = west_out_valid & west_out_ready;

  // Pop the heads that moved
  assign east_pop  = (part_load & part_grant[0]) | (east_fire & east_grant[0]);
  assign west_pop  = (part_load & part_grant[1]) | (west_fire & west_grant[0]);
  assign local_pop = (part_load & part_grant[2]) | (east_fire & east_grant[1]) | (west_fire & west_grant[1]);

endmodule
