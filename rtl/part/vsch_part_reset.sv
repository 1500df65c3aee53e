// Partition reset stages

module vsch_part_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic rst_n_west,
  output logic rst_n_east,
  output logic rst_n_shell,
  output logic link_en_west,
  output logic link_en_east
);

  logic rst_n_port;

  // Take the reset into a port register
  always_ff @(posedge core_clk) begin
    rst_n_port <= core_rst_n;
  end

  // Fan out one stage per region
  always_ff @(posedge core_clk) begin
    rst_n_west  <= rst_n_port;
    rst_n_east  <= rst_n_port;
    rst_n_shell <= rst_n_port;
  end

  // Drop the link enable together with the vault reset and raise it one cycle
  // after the vault leaves reset, so the link returns no credit that the vault drops
  always_ff @(posedge core_clk) begin
    link_en_west <= rst_n_port & rst_n_west;
    link_en_east <= rst_n_port & rst_n_east;
  end

endmodule
