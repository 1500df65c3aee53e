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
  input  logic [2:0]   east_arrival_valid,
  input  logic [172:0] east_arrival_data [3],
  input  logic [2:0]   east_arrival_older,
  output logic [2:0]   east_arrival_pop,
  input  logic [2:0]   west_arrival_valid,
  input  logic [172:0] west_arrival_data [3],
  input  logic [2:0]   west_arrival_older,
  output logic [2:0]   west_arrival_pop,
  input  logic [2:0]   local_valid,
  input  logic [175:0] local_data [3],
  input  logic [2:0]   local_older,
  output logic [2:0]   local_pop,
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
  logic [2:0]   local_east;
  logic [2:0]   local_west;
  logic [2:0]   local_east_pick;
  logic [2:0]   local_west_pick;
  logic [2:0]   local_east_next;
  logic [2:0]   local_west_next;
  logic         local_east_valid;
  logic [175:0] local_east_data;
  logic         local_east_pop;
  logic         local_west_valid;
  logic [175:0] local_west_data;
  logic         local_west_pop;
  logic [2:0]   here_cand [3];
  logic [2:0]   pick [2][3];
  logic [172:0] source_data [3][3];
  logic [2:0]   source_older [3];
  logic [2:0]   chosen [3];

  // The oldest of the candidate entries of a three-entry buffer, one-hot;
  // older holds slot 0 older than slot 1, slot 0 than slot 2, and slot 1
  // than slot 2
  function automatic logic [2:0] oldest(input logic [2:0] candidate, input logic [2:0] older);
    oldest[0] = candidate[0] & ~(candidate[1] & ~older[0]) & ~(candidate[2] & ~older[1]);
    oldest[1] = candidate[1] & ~(candidate[0] & older[0]) & ~(candidate[2] & ~older[2]);
    oldest[2] = candidate[2] & ~(candidate[0] & older[1]) & ~(candidate[1] & older[2]);
  endfunction

  // Sort the three local entries by side. Each onward side takes the oldest
  // entry for it, and the partition the oldest entry for each vault, so
  // that entries that wait for one side or vault do not hold up one behind
  // them. Whether an entry leaves the band at the next stop is decided on
  // the entries themselves, so that the lane's grant does not wait for the
  // wide mux of the data.
  for (genvar i = 0; i < 3; i++) begin : g_local_side
    assign local_east[i]      = local_valid[i] & (local_data[i][175:173] > stop_index);
    assign local_west[i]      = local_valid[i] & (local_data[i][175:173] < stop_index);
    assign local_east_next[i] = local_data[i][175:173] == east_stop;
    assign local_west_next[i] = local_data[i][175:173] == west_stop;
  end

  // The oldest entry for each side
  assign local_east_pick  = oldest(local_east, local_older);
  assign local_west_pick  = oldest(local_west, local_older);
  assign local_east_valid = local_east != '0;
  assign local_west_valid = local_west != '0;

  // AND-OR muxes on the one-hot picks
  always_comb begin
    local_east_data = '0;
    local_west_data = '0;
    for (int i = 0; i < 3; i++) begin
      local_east_data = local_east_data | ({176{local_east_pick[i]}} & local_data[i]);
      local_west_data = local_west_data | ({176{local_west_pick[i]}} & local_data[i]);
    end
  end

  // Partition input: a lookup leaves the register when its vault is ready
  assign part_fire = prq_valid & prq_ready[prq_data[172]];

  // Load only lookups whose vault is ready, and never the vault that takes
  // a lookup this cycle, because its ready may fall with that lookup.
  assign vault_open[0] = prq_ready[0] & ~(part_fire & ~prq_data[172]);
  assign vault_open[1] = prq_ready[1] & ~(part_fire & prq_data[172]);

  // Each source (the east and west arrival buffers and the local buffer)
  // offers each vault its oldest entry for that vault, so that an entry
  // waiting for a busy vault does not hold up one for the other. A source
  // keeps the order of its entries for one vault.
  assign here_cand[0]    = east_arrival_valid;
  assign here_cand[1]    = west_arrival_valid;
  assign source_older[0] = east_arrival_older;
  assign source_older[1] = west_arrival_older;
  assign source_older[2] = local_older;
  for (genvar i = 0; i < 3; i++) begin : g_here
    assign here_cand[2][i] = local_valid[i] & (local_data[i][175:173] == stop_index);
    assign source_data[0][i] = east_arrival_data[i];
    assign source_data[1][i] = west_arrival_data[i];
    assign source_data[2][i] = local_data[i][172:0];
  end

  for (genvar vault = 0; vault < 2; vault++) begin : g_vault
    for (genvar src = 0; src < 3; src++) begin : g_src
      logic [2:0] match;
      for (genvar i = 0; i < 3; i++) begin : g_match
        assign match[i] = here_cand[src][i] & (source_data[src][i][172] == 1'(vault));
      end
      assign pick[vault][src] = oldest(match, source_older[src]);
      assign vault_request[vault][src] = match != '0;
    end
    assign vault_ready[vault] = (vault_request[vault] != '0) & vault_open[vault];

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

  // The entry that moves into the register, one-hot over the sources'
  // entries, and an AND-OR mux for its data
  for (genvar src = 0; src < 3; src++) begin : g_chosen
    assign chosen[src] = {3{part_load & part_grant[src]}} & (vault_pick ? pick[1][src] : pick[0][src]);
  end

  always_comb begin
    part_next = '0;
    for (int src = 0; src < 3; src++) begin
      for (int i = 0; i < 3; i++) begin
        part_next = part_next | ({173{chosen[src][i]}} & source_data[src][i]);
      end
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

  assign east_arrival_pop = chosen[0];
  assign west_arrival_pop = chosen[1];

  // Steer each onward lookup into the next stop's lane buffer, or into its
  // arrival buffer when it is for the next partition, so that a lane
  // buffer holds only lookups that pass its stop and never waits for a
  // partition
  assign east_stop = stop_index + 3'd1;
  assign west_stop = stop_index - 3'd1;

  assign east_through_here = east_data[175:173] == east_stop;
  assign east_local_here   = (local_east_pick & local_east_next) != '0;
  assign west_through_here = west_data[175:173] == west_stop;
  assign west_local_here   = (local_west_pick & local_west_next) != '0;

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
  assign local_pop = {3{local_east_pop}} & local_east_pick | {3{local_west_pop}} & local_west_pick
                   | chosen[2];

endmodule
