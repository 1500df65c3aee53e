// Descriptor preparation

module vsch_desc_prepare (
  input  logic [61:0] desc,
  output logic [57:0] desc_prepared
);

  import vsch_crc_pkg::*;

  logic [27:0] seed_share;

  // Replace the seed by its CRC term before the descriptor enters the band,
  // so the ingress hashes the key alone and picks this term in parallel
  for (genvar crc_bit = 0; crc_bit < 28; crc_bit++) begin : g_bit
    assign seed_share[crc_bit] = ^(desc[31:0] & CRC_MATRIX[crc_bit][159:128]);
  end

  assign desc_prepared = {desc[61:32], seed_share};

endmodule
