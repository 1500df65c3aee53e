// Node logic, hash bucket and tree-bitmap trie

module vsch_node
  import vsch_vault_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cg_test,

  // Node with its key and context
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

  // Register the node, key and context
  logic         a_valid_q;
  logic [7:0]   a_tag_q;
  logic         a_err_q;
  logic [127:0] a_flit0_q;
  logic [57:0]  a_flit1_q;
  logic [127:0] a_key_q;
  logic [63:0]  a_context_q;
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
    a_flit0_q <= flit0;
    a_flit1_q <= flit1;
    a_key_q <= key;
    a_context_q <= node_context;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= load;
    end
  end

  // Stage 1 fields
  logic        trie;
  logic [6:0]  offset;
  logic        last;
  logic [5:0]  chunk;
  logic        key_match;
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

  assign trie = a_context_q[ST_TRIE];
  assign offset = a_context_q[CTX_OFFSET +: 7];
  assign last = offset >= OFFSET_LAST;
  assign internal = a_flit0_q[62:0];
  assign external = a_flit0_q[126:63];

  // Compare the whole key
  assign key_match = a_flit0_q == a_key_q;

  // Take the six key bits at the offset
  always_comb begin
    chunk = {a_key_q[3:0], 2'b00};
    for (int step = 0; step < 18; step++) begin
      if (offset == OFFSET_FIRST + 7'(6 * step)) begin
        chunk = a_key_q[111 - 6 * step -: 6];
      end
    end
  end

  // Test each prefix length; the last node tries lengths 0 to 4
  always_comb begin
    for (int length = 0; length < 6; length++) begin
      level_hit[length] = internal[(1 << length) - 1 + (int'(chunk) >> (6 - length))];
    end
    level_hit[5] = level_hit[5] & ~last;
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
          | (level_pick[length] & (position < (int'(chunk) >> (6 - length))));
      end
    end
  end

  assign internal_hit = |level_hit;
  assign internal_below = internal & internal_mask;

  // Mask the external bits below the chunk
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      external_below[position] = external[position] & (position < int'(chunk));
    end
  end

  assign external_hit = external[chunk] & ~last;

  // Register stage 1
  logic        b_valid_q;
  logic [7:0]  b_tag_q;
  logic        b_err_q;
  logic        b_trie_q;
  logic        b_hit_q;
  logic        b_external_q;
  logic [62:0] b_internal_q;
  logic [63:0] b_external_bits_q;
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
    b_trie_q <= trie;
    b_hit_q <= trie ? internal_hit : key_match & a_flit1_q[57];
    b_external_q <= external_hit;
    b_internal_q <= internal_below;
    b_external_bits_q <= external_below;
    b_flit1_q <= a_flit1_q[56:0];
    b_port_q <= a_context_q[CTX_PORT +: 3];
    b_offset_q <= offset;
    b_best_valid_q <= a_context_q[ST_BEST];
    b_best_q <= a_context_q[CTX_BEST +: 24];
    b_id_q <= trie ? a_key_q[127:112] : a_context_q[CTX_BEST +: 16];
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
    for (int position = 0; position < 63; position++) begin
      internal_count = internal_count + 6'(b_internal_q[position]);
    end
    external_count = '0;
    for (int position = 0; position < 64; position++) begin
      external_count = external_count + 7'(b_external_bits_q[position]);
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
