// Node logic, hash bucket and tree-bitmap trie

module vsch_node
  import vsch_vault_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cg_test,

  // Node with its key and context. The first flit must hold its value in the
  // cycle after the load too, where stage 1 reads its bitmaps.
  input  logic         load,
  input  logic [7:0]   load_tag,
  input  logic         load_err,
  input  logic [127:0] flit0,
  input  logic [57:0]  flit1,
  input  logic [127:0] key,
  input  logic [63:0]  node_context,

  // Outcome: a follow-on or a result, as a context word
  output logic         out_valid,
  output logic         out_result,
  output logic         out_trie,
  output logic [7:0]   out_tag,
  output logic [63:0]  out_word,
  output logic         stage2_valid,
  output logic         busy
);

  // Compare the key and take the stride chunk as the SRAM data arrives
  logic        load_trie;
  logic [6:0]  load_offset;
  logic        load_match;
  logic [5:0]  load_chunk;

  assign load_trie = node_context[ST_TRIE];
  assign load_offset = node_context[CTX_OFFSET +: 7];
  assign load_match = flit0 == key;

  always_comb begin
    load_chunk = {key[3:0], 2'b00};
    for (int step = 0; step < 18; step++) begin
      if (load_offset == OFFSET_FIRST + 7'(6 * step)) begin
        load_chunk = key[111 - 6 * step -: 6];
      end
    end
  end

  // Register the node with its key chunk and context
  logic         a_valid_q;
  logic [7:0]   a_tag_q;
  logic         a_err_q;
  logic [57:0]  a_flit1_q;
  logic         a_match_q;
  logic [5:0]   a_chunk_q;
  logic         a_last_q;
  logic         a_trie_q;
  logic [2:0]   a_port_q;
  logic [6:0]   a_offset_q;
  logic         a_best_valid_q;
  logic [23:0]  a_best_q;
  logic [15:0]  a_id_q;
  logic         a_clk;

  vsch_clock_gate u_a_gate (
    .clk        (core_clk),
    .enable     (load),
    .test_enable(cg_test),
    .gclk       (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_tag_q <= load_tag;
    a_err_q <= load_err;
    a_flit1_q <= flit1;
    a_match_q <= load_match;
    a_chunk_q <= load_chunk;
    a_last_q <= load_offset >= OFFSET_LAST;
    a_trie_q <= load_trie;
    a_port_q <= node_context[CTX_PORT +: 3];
    a_offset_q <= load_offset;
    a_best_valid_q <= node_context[ST_BEST];
    a_best_q <= node_context[CTX_BEST +: 24];
    a_id_q <= load_trie ? key[127:112] : node_context[CTX_BEST +: 16];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= load;
    end
  end

  // Stage 1 fields
  logic [62:0] internal;
  logic [63:0] external;
  logic [5:0]  level_hit;
  logic [5:0]  level_pick;
  logic [5:0]  level_above;
  logic [62:0] internal_mask;
  logic [62:0] internal_below;
  logic [63:0] external_below;
  logic        internal_hit;
  logic        external_hit;
  logic [2:0]  internal_nibble [16];
  logic [2:0]  external_nibble [16];

  assign internal = flit0[62:0];
  assign external = flit0[126:63];

  // Test each prefix length; the last node tries lengths 0 to 4
  always_comb begin
    for (int length = 0; length < 6; length++) begin
      level_hit[length] = internal[(1 << length) - 1 + (int'(a_chunk_q) >> (6 - length))];
    end
    level_hit[5] = level_hit[5] & ~a_last_q;
  end

  // Keep the longest matching length
  always_comb begin
    for (int length = 0; length < 6; length++) begin
      level_pick[length] = level_hit[length] & ~(|(level_hit >> (length + 1)));
    end
    for (int length = 0; length < 6; length++) begin
      level_above[length] = |(level_hit >> (length + 1));
    end
  end

  // Mask the internal bits below the match: whole shorter levels, part of its own
  always_comb begin
    for (int length = 0; length < 6; length++) begin
      for (int position = 0; position < (1 << length); position++) begin
        internal_mask[(1 << length) - 1 + position] =
          level_above[length]
          | (level_pick[length] & (position < (int'(a_chunk_q) >> (6 - length))));
      end
    end
  end

  assign internal_hit = |level_hit;
  assign internal_below = internal & internal_mask;

  // Mask the external bits below the chunk
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      external_below[position] = external[position] & (position < int'(a_chunk_q));
    end
  end

  assign external_hit = external[a_chunk_q] & ~a_last_q;

  // Count the masked bits nibble by nibble
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      internal_nibble[group] = '0;
      external_nibble[group] = '0;
      for (int position = 4 * group; position < 4 * group + 4; position++) begin
        if (position < 63) internal_nibble[group] = internal_nibble[group] + 3'(internal_below[position]);
        external_nibble[group] = external_nibble[group] + 3'(external_below[position]);
      end
    end
  end

  // Register stage 1
  logic        b_valid_q;
  logic [7:0]  b_tag_q;
  logic        b_err_q;
  logic        b_trie_q;
  logic        b_hit_q;
  logic        b_external_q;
  logic [2:0]  b_internal_nibble_q [16];
  logic [2:0]  b_external_nibble_q [16];
  logic [56:0] b_flit1_q;
  logic [2:0]  b_port_q;
  logic [6:0]  b_offset_q;
  logic        b_best_valid_q;
  logic [23:0] b_best_q;
  logic [15:0] b_id_q;
  logic        b_clk;

  vsch_clock_gate u_b_gate (
    .clk        (core_clk),
    .enable     (a_valid_q),
    .test_enable(cg_test),
    .gclk       (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_tag_q <= a_tag_q;
    b_err_q <= a_err_q;
    b_trie_q <= a_trie_q;
    b_hit_q <= a_trie_q ? internal_hit : a_match_q & a_flit1_q[57];
    b_external_q <= external_hit;
    b_internal_nibble_q <= internal_nibble;
    b_external_nibble_q <= external_nibble;
    b_flit1_q <= a_flit1_q[56:0];
    b_port_q <= a_port_q;
    b_offset_q <= a_offset_q;
    b_best_valid_q <= a_best_valid_q;
    b_best_q <= a_best_q;
    b_id_q <= a_id_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
    end
  end

  assign stage2_valid = b_valid_q;
  assign busy = a_valid_q | b_valid_q | out_valid;

  // Count the bits below and add the bases
  logic [5:0]  internal_count;
  logic [6:0]  external_count;
  logic [23:0] match_index;
  logic [23:0] child_node;
  logic [23:0] best;
  logic        best_valid;

  always_comb begin
    internal_count = '0;
    external_count = '0;
    for (int group = 0; group < 16; group++) begin
      internal_count = internal_count + 6'(b_internal_nibble_q[group]);
      external_count = external_count + 7'(b_external_nibble_q[group]);
    end
  end

  assign match_index = b_flit1_q[47:24] + 24'(internal_count);
  assign child_node = b_flit1_q[23:0] + 24'(external_count);
  assign best = b_hit_q ? match_index : b_best_q;
  assign best_valid = b_hit_q | b_best_valid_q;

  // Decide follow-on or result
  logic        follow;
  logic [1:0]  status;
  logic [29:0] value;
  logic [63:0] follow_word;
  logic [63:0] result_word;

  always_comb begin
    if (b_err_q) begin
      follow = 1'b0;
      status = STATUS_ERROR;
      value = '0;
    end else if (b_trie_q) begin
      follow = b_external_q;
      status = best_valid ? STATUS_HIT : STATUS_MISS;
      value = best_valid ? {6'd0, best} : '0;
    end else begin
      follow = ~b_hit_q & b_flit1_q[56];
      status = b_hit_q ? STATUS_HIT : STATUS_MISS;
      value = b_hit_q ? b_flit1_q[29:0] : '0;
    end
  end

  always_comb begin
    follow_word = '0;
    follow_word[CTX_PORT +: 3] = b_port_q;
    follow_word[ST_TRIE] = b_trie_q;
    if (b_trie_q) begin
      follow_word[ST_BEST] = best_valid;
      follow_word[CTX_OFFSET +: 7] = b_offset_q + 7'd6;
      follow_word[CTX_NODE +: 24] = child_node;
      follow_word[CTX_BEST +: 24] = best;
    end else begin
      follow_word[CTX_OFFSET +: 7] = b_offset_q;
      follow_word[CTX_NODE +: 24] = b_flit1_q[55:32];
      follow_word[CTX_BEST +: 16] = b_id_q;
    end
  end

  always_comb begin
    result_word = '0;
    result_word[CTX_PORT +: 3] = b_port_q;
    result_word[ST_RESULT] = 1'b1;
    result_word[RES_STATUS +: 2] = status;
    result_word[RES_VALUE +: 30] = value;
    result_word[RES_ID +: 16] = b_id_q;
  end

  // Register stage 2
  logic c_clk;

  vsch_clock_gate u_c_gate (
    .clk        (core_clk),
    .enable     (b_valid_q),
    .test_enable(cg_test),
    .gclk       (c_clk)
  );

  always_ff @(posedge c_clk) begin
    out_result <= ~follow;
    out_trie <= b_trie_q;
    out_tag <= b_tag_q;
    out_word <= follow ? follow_word : result_word;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= b_valid_q;
    end
  end

endmodule
