// Bucket hash

package vsch_crc_pkg;

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Write the CRC as a linear map of {seed, key}: row i marks the inputs
  // whose sum is CRC bit i. Shifting 128 key bits through the register
  // would otherwise leave a chain of XORs too deep for the cycle.
  function automatic logic [31:0][159:0] crc_matrix();
    logic [31:0][159:0] state;
    logic [159:0]       feedback;
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      state[state_bit] = 160'd1 << (128 + state_bit);
    end
    for (int key_bit = 127; key_bit >= 0; key_bit--) begin
      feedback = state[31] ^ (160'd1 << key_bit);
      for (int state_bit = 31; state_bit > 0; state_bit--) begin
        state[state_bit] = state[state_bit-1] ^ (POLYNOMIAL[state_bit] ? feedback : 160'd0);
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [31:0][159:0] CRC_MATRIX = crc_matrix();

  // Seed's share of the low 28 CRC bits, which the CRC adds to the key's
  function automatic logic [27:0] seed_term(input logic [31:0] seed);
    logic [27:0] term;
    for (int crc_bit = 0; crc_bit < 28; crc_bit++) begin
      term[crc_bit] = ^(seed & CRC_MATRIX[crc_bit][159:128]);
    end
    return term;
  endfunction

  // Reset descriptor {kind, base, log2_buckets, seed} in the band's form,
  // with the seed replaced by its term
  localparam logic [57:0] DESC_RESET_PREPARED = {1'b0, 24'd0, 5'd4, seed_term(32'hFFFF_FFFF)};

endpackage
