// Lookup input register and vault demux

module vsch_lookup_demux (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         prq_valid,
  input  logic [172:0] prq_data,
  output logic [1:0]   prq_ready,
  input  logic         in_ready_west,
  input  logic         in_ready_east,
  output logic         in_valid_west,
  output logic         in_valid_east,
  output logic [171:0] in_data
);

  logic lookup_valid;
  logic lookup_vault;

  // Pass each vault's buffer space straight out, since the vault counts the
  // lookup held in this register against that space
  assign prq_ready[0] = in_ready_west;
  assign prq_ready[1] = in_ready_east;

  // Register a transfer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= prq_valid & prq_ready[prq_data[172]];
    end
  end

  // Register the payload every cycle
  always_ff @(posedge core_clk) begin
    lookup_vault <= prq_data[172];
    in_data      <= prq_data[171:0];
  end

  // Steer by vault
  assign in_valid_west = lookup_valid & ~lookup_vault;
  assign in_valid_east = lookup_valid & lookup_vault;

endmodule
