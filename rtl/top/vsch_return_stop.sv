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
  input  logic        local_valid,
  input  logic [54:0] local_data,
  output logic        local_pop,
  output logic        east_out_valid,
  output logic [54:0] east_out_data,
  input  logic        east_out_ready,
  output logic        west_out_valid,
  output logic [54:0] west_out_data,
  input  logic        west_out_ready,
  output logic        port_valid,
  output logic [51:0] port_data,
  input  logic        port_ready
);

  logic       east_here;
  logic       west_here;
  logic       local_here;
  logic       local_east;
  logic       local_west;
  logic [2:0] port_request;
  logic [2:0] port_grant;
  logic       port_fire;
  logic [1:0] east_request;
  logic [1:0] east_grant;
  logic       east_fire;
  logic [1:0] west_request;
  logic [1:0] west_grant;
  logic       west_fire;

  // Sort each head by its destination port
  assign east_here  = east_valid & (east_data[50:48] == stop_index);
  assign west_here  = west_valid & (west_data[50:48] == stop_index);
  assign local_here = local_valid & (local_data[50:48] == stop_index);
  assign local_east = local_valid & (local_data[50:48] > stop_index);
  assign local_west = local_valid & (local_data[50:48] < stop_index);

  // Result buffer of this stop's port, without the port field
  assign port_request = {local_here, west_here, east_here};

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
    port_data = {local_data[54:51], local_data[47:0]};
    if (port_grant[0]) begin
      port_data = {east_data[54:51], east_data[47:0]};
    end else if (port_grant[1]) begin
      port_data = {west_data[54:51], west_data[47:0]};
    end
  end

  assign port_valid = (port_request != '0);
  assign port_fire  = port_valid & port_ready;

  // Onward east lane: through traffic and the local partition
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
  assign east_pop  = (port_fire & port_grant[0]) | (east_fire & east_grant[0]);
  assign west_pop  = (port_fire & port_grant[1]) | (west_fire & west_grant[0]);
  assign local_pop = (port_fire & port_grant[2]) | (east_fire & east_grant[1]) | (west_fire & west_grant[1]);

endmodule
