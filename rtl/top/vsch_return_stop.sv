// Return stop

module vsch_return_stop (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [2:0]  stop_index,
  input  logic        east_valid,
  input  logic [54:0] east_data,
  output logic        east_pop,
  input  logic        west_valid,
  input  logic [54:0] west_data,
  output logic        west_pop,
  input  logic        east_arrival_valid,
  input  logic [51:0] east_arrival_data,
  output logic        east_arrival_pop,
  input  logic        west_arrival_valid,
  input  logic [51:0] west_arrival_data,
  output logic        west_arrival_pop,
  input  logic        local_head_valid,
  input  logic [54:0] local_head_data,
  output logic        local_head_pop,
  input  logic        local_second_valid,
  input  logic [54:0] local_second_data,
  output logic        local_second_pop,
  output logic        east_out_valid,
  output logic        east_out_here,
  output logic [54:0] east_out_data,
  input  logic        east_out_lane_ready,
  input  logic        east_out_arrival_ready,
  output logic        west_out_valid,
  output logic        west_out_here,
  output logic [54:0] west_out_data,
  input  logic        west_out_lane_ready,
  input  logic        west_out_arrival_ready,
  output logic        port_valid,
  output logic [51:0] port_data,
  input  logic        port_ready
);

  logic [2:0] port_request;
  logic [2:0] port_grant;
  logic       port_fire;
  logic [2:0] east_stop;
  logic [2:0] west_stop;
  logic       east_through_here;
  logic       east_local_here;
  logic       east_through_grant;
  logic       east_local_grant;
  logic       west_through_here;
  logic       west_local_here;
  logic       west_through_grant;
  logic       west_local_grant;
  logic       local_head_here;
  logic       local_second_here;
  logic       local_here_valid;
  logic       local_here_second;
  logic [54:0] local_here_data;
  logic       local_here_pop;
  logic       local_head_east;
  logic       local_second_east;
  logic       local_head_west;
  logic       local_second_west;
  logic       local_east_valid;
  logic       local_east_second;
  logic [54:0] local_east_data;
  logic       local_east_pop;
  logic       local_west_valid;
  logic       local_west_second;
  logic [54:0] local_west_data;
  logic       local_west_pop;

  // Sort the two local entries by side. Each side, the local port too,
  // takes the older entry for it, so that an entry that waits for one side
  // does not hold up the one behind it.
  assign local_head_here   = local_head_valid & (local_head_data[50:48] == stop_index);
  assign local_second_here = local_second_valid & (local_second_data[50:48] == stop_index);
  assign local_here_valid  = local_head_here | local_second_here;
  assign local_here_second = ~local_head_here;
  assign local_here_data   = local_here_second ? local_second_data : local_head_data;
  assign local_head_east   = local_head_valid & (local_head_data[50:48] > stop_index);
  assign local_second_east = local_second_valid & (local_second_data[50:48] > stop_index);
  assign local_head_west   = local_head_valid & (local_head_data[50:48] < stop_index);
  assign local_second_west = local_second_valid & (local_second_data[50:48] < stop_index);

  assign local_east_valid  = local_head_east | local_second_east;
  assign local_east_second = ~local_head_east;
  assign local_east_data   = local_east_second ? local_second_data : local_head_data;
  assign local_west_valid  = local_head_west | local_second_west;
  assign local_west_second = ~local_head_west;
  assign local_west_data   = local_west_second ? local_second_data : local_head_data;

  // Result buffer of this stop's port, without the port field
  assign port_request = {local_here_valid, west_arrival_valid, east_arrival_valid};

  vsch_band_arbiter #(
    .WIDTH (3)
  ) u_port_arbiter (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .request  (port_request),
    .advance  (port_fire),
    .grant    (port_grant)
  );

  always_comb begin
    port_data = {local_here_data[54:51], local_here_data[47:0]};
    if (port_grant[0]) begin
      port_data = east_arrival_data;
    end else if (port_grant[1]) begin
      port_data = west_arrival_data;
    end
  end

  assign port_valid = (port_request != '0);
  assign port_fire  = port_valid & port_ready;

  assign east_arrival_pop = port_fire & port_grant[0];
  assign west_arrival_pop = port_fire & port_grant[1];
  assign local_here_pop   = port_fire & port_grant[2];

  // Steer each onward result into the next stop's lane buffer, or into its
  // arrival buffer when it is for the next port
  assign east_stop = stop_index + 3'd1;
  assign west_stop = stop_index - 3'd1;

  assign east_through_here = east_data[50:48] == east_stop;
  assign east_local_here   = local_east_data[50:48] == east_stop;
  assign west_through_here = west_data[50:48] == west_stop;
  assign west_local_here   = local_west_data[50:48] == west_stop;

  // Onward east lane: through traffic from the partitions to the west, and
  // the local partition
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

  // Onward west lane: through traffic from the partitions to the east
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
  assign local_head_pop   = (local_here_pop & ~local_here_second) | (local_east_pop & ~local_east_second)
                          | (local_west_pop & ~local_west_second);
  assign local_second_pop = (local_here_pop & local_here_second) | (local_east_pop & local_east_second)
                          | (local_west_pop & local_west_second);

endmodule
