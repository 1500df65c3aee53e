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
  input  logic         east_arrival_valid,
  input  logic [172:0] east_arrival_data,
  output logic         east_arrival_pop,
  input  logic         west_arrival_valid,
  input  logic [172:0] west_arrival_data,
  output logic         west_arrival_pop,
  input  logic         local_head_valid,
  input  logic [175:0] local_head_data,
  output logic         local_head_pop,
  input  logic         local_second_valid,
  input  logic [175:0] local_second_data,
  output logic         local_second_pop,
  output logic         east_out_valid,
  output logic         east_out_here,
  output logic [175:0] east_out_data,
  input  logic         east_out_lane_ready,
  input  logic         east_out_arrival_ready,
  output logic         west_out_valid,
  output logic         west_out_here,
  output logic [175:0] west_out_data,
  input  logic         west_out_lane_ready,
  input  logic         west_out_arrival_ready,
  output logic         prq_valid,
  output logic [172:0] prq_data,
  input  logic [1:0]   prq_ready
);

  logic         part_fire;
  logic [1:0]   vault_open;
  logic [2:0]   part_request;
  logic [2:0]   part_grant;
  logic [2:0]   vault_request [2];
  logic [2:0]   vault_grant [2];
  logic [1:0]   vault_ready;
  logic         vault_pick;
  logic         vault_last;
  logic         part_load;
  logic [172:0] part_next;
  logic         part_clock;
  logic [2:0]   east_stop;
  logic [2:0]   west_stop;
  logic         east_through_here;
  logic         east_local_here;
  logic         east_through_grant;
  logic         east_local_grant;
  logic         west_through_here;
  logic         west_local_here;
  logic         west_through_grant;
  logic         west_local_grant;
  logic         local_here_valid;
  logic         local_here_pop;
  logic         local_head_east;
  logic         local_second_east;
  logic         local_head_west;
  logic         local_second_west;
  logic         local_east_valid;
  logic         local_east_second;
  logic [175:0] local_east_data;
  logic         local_east_pop;
  logic         local_west_valid;
  logic         local_west_second;
  logic [175:0] local_west_data;
  logic         local_west_pop;

  // Sort the two local entries by side. The local partition takes only the
  // head; an onward side takes the older entry for it, so that an entry
  // that waits for one side does not hold up the one behind it.
  assign local_here_valid  = local_head_valid & (local_head_data[175:173] == stop_index);
  assign local_head_east   = local_head_valid & (local_head_data[175:173] > stop_index);
  assign local_second_east = local_second_valid & (local_second_data[175:173] > stop_index);
  assign local_head_west   = local_head_valid & (local_head_data[175:173] < stop_index);
  assign local_second_west = local_second_valid & (local_second_data[175:173] < stop_index);

  assign local_east_valid  = local_head_east | local_second_east;
  assign local_east_second = ~local_head_east;
  assign local_east_data   = local_east_second ? local_second_data : local_head_data;
  assign local_west_valid  = local_head_west | local_second_west;
  assign local_west_second = ~local_head_west;
  assign local_west_data   = local_west_second ? local_second_data : local_head_data;

  // Partition input: a lookup leaves the register when its vault is ready
  assign part_fire = prq_valid & prq_ready[prq_data[172]];

  // Load only lookups whose vault is ready, and never the vault that takes
  // a lookup this cycle, because its ready may fall with that lookup. The
  // register then never waits, so a full vault cannot hold up the other.
  assign vault_open[0] = prq_ready[0] & ~(part_fire & ~prq_data[172]);
  assign vault_open[1] = prq_ready[1] & ~(part_fire & prq_data[172]);

  // Arbitrate each vault's requests in a round robin of their own, then
  // alternate between the open vaults. One round robin over the requests
  // that find their vault open could starve a requester, because the open
  // vault alternates with the loads and can keep in step with the rotation.
  assign part_request[0] = east_arrival_valid;
  assign part_request[1] = west_arrival_valid;
  assign part_request[2] = local_here_valid;

  for (genvar vault = 0; vault < 2; vault++) begin : g_vault
    assign vault_request[vault] = part_request & {local_head_data[172] == 1'(vault),
                                                  west_arrival_data[172] == 1'(vault),
                                                  east_arrival_data[172] == 1'(vault)};
    assign vault_ready[vault]   = (vault_request[vault] != '0) & vault_open[vault];

    vsch_band_arbiter #(
      .WIDTH (3)
    ) u_arbiter (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .request  (vault_request[vault]),
      .advance  (part_load & (vault_pick == 1'(vault))),
      .grant    (vault_grant[vault])
    );
  end

  assign vault_pick = (vault_ready == 2'b11) ? ~vault_last : vault_ready[1];
  assign part_load  = (~prq_valid | part_fire) & (vault_ready != '0);
  assign part_grant = vault_pick ? vault_grant[1] : vault_grant[0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      vault_last <= 1'b0;
    end else if (part_load) begin
      vault_last <= vault_pick;
    end
  end

  always_comb begin
    part_next = local_head_data[172:0];
    if (part_grant[0]) begin
      part_next = east_arrival_data;
    end else if (part_grant[1]) begin
      part_next = west_arrival_data;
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

  assign east_arrival_pop = part_load & part_grant[0];
  assign west_arrival_pop = part_load & part_grant[1];
  assign local_here_pop   = part_load & part_grant[2];

  // Steer each onward lookup into the next stop's lane buffer, or into its
  // arrival buffer when it is for the next partition, so that a lane
  // buffer holds only lookups that pass its stop and never waits for a
  // partition
  assign east_stop = stop_index + 3'd1;
  assign west_stop = stop_index - 3'd1;

  assign east_through_here = east_data[175:173] == east_stop;
  assign east_local_here   = local_east_data[175:173] == east_stop;
  assign west_through_here = west_data[175:173] == west_stop;
  assign west_local_here   = local_west_data[175:173] == west_stop;

  // Onward east lane: through traffic from the stops to the west, and the
  // local port
  vsch_lane_arbiter u_east_arbiter (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .weight          (stop_index),
    .through_request (east_valid & (east_through_here ? east_out_arrival_ready : east_out_lane_ready)),
    .local_request   (local_east_valid & (east_local_here ? east_out_arrival_ready : east_out_lane_ready)),
    .advance         (east_out_valid),
    .through_grant   (east_through_grant),
    .local_grant     (east_local_grant)
  );

  assign east_out_valid = east_through_grant | east_local_grant;
  assign east_out_here  = east_through_grant ? east_through_here : east_local_here;
  assign east_out_data  = east_through_grant ? east_data : local_east_data;

  // Onward west lane: through traffic from the stops to the east
  vsch_lane_arbiter u_west_arbiter (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .weight          (3'd7 - stop_index),
    .through_request (west_valid & (west_through_here ? west_out_arrival_ready : west_out_lane_ready)),
    .local_request   (local_west_valid & (west_local_here ? west_out_arrival_ready : west_out_lane_ready)),
    .advance         (west_out_valid),
    .through_grant   (west_through_grant),
    .local_grant     (west_local_grant)
  );

  assign west_out_valid = west_through_grant | west_local_grant;
  assign west_out_here  = west_through_grant ? west_through_here : west_local_here;
  assign west_out_data  = west_through_grant ? west_data : local_west_data;

  // Pop the heads that moved
  assign east_pop       = east_through_grant;
  assign west_pop       = west_through_grant;
  assign local_east_pop   = east_local_grant;
  assign local_west_pop   = west_local_grant;
  assign local_head_pop   = local_here_pop | (local_east_pop & ~local_east_second) | (local_west_pop & ~local_west_second);
  assign local_second_pop = (local_east_pop & local_east_second) | (local_west_pop & local_west_second);

endmodule
