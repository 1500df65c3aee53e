// Descriptor preparation

module vsch_desc_prepare (
  input  logic [495:0] desc_active,
  output logic [463:0] desc_prepared
);

  import vsch_crc_pkg::*;

  // Replace each seed by its share of the low 28 CRC bits, which the CRC
  // adds to the key's share. The ingress then hashes the key alone and
  // picks this term by type, in parallel.
  for (genvar index = 0; index < 8; index++) begin : g_desc
    logic [61:0] desc;
    logic [27:0] seed_term;

    assign desc = desc_active[index*62 +: 62];

    for (genvar crc_bit = 0; crc_bit < 28; crc_bit++) begin : g_bit
      assign seed_term[crc_bit] = ^(desc[31:0] & CRC_MATRIX[crc_bit][159:128]);
    end

    assign desc_prepared[index*58 +: 58] = {desc[61:32], seed_term};
  end

endmodule
