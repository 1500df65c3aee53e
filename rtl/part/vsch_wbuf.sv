// Context write buffer

module vsch_wbuf (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic        enq,
  input  logic [7:0]  enq_tag,
  input  logic [63:0] enq_data,
  input  logic        drain,
  output logic        head_valid,
  output logic [7:0]  head_tag,
  output logic [63:0] head_data,
  input  logic [7:0]  look_tag,
  output logic        look_hit,
  output logic [63:0] look_data,
  input  logic [7:0]  replay_look_tag,
  output logic        replay_look_hit,
  output logic [63:0] replay_look_data,
  output logic        empty,
  output logic        several,
  output logic        admit_room
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] valid_q;
  logic [7:0]         tag_data [ENTRIES];
  logic [63:0]        word_data [ENTRIES];
  logic [ENTRIES-1:0] same_tag;
  logic [ENTRIES-1:0] look_match;
  logic [ENTRIES-1:0] replay_match;
  logic [ENTRIES-1:0] enq_hot;
  logic [ENTRIES-1:0] head_hot;
  logic               free_found;
  logic [1:0]         free_index;
  logic [1:0]         head_index;

  // Match the tags
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_tag[e] = valid_q[e] & (tag_data[e] == enq_tag);
      look_match[e] = valid_q[e] & (tag_data[e] == look_tag);
      replay_match[e] = valid_q[e] & (tag_data[e] == replay_look_tag);
    end
  end

  // Merge into the entry of the same tag, else take a free one
  vsch_find_first #(
    .WIDTH(ENTRIES)
  ) u_free (
    .bits (~valid_q),
    .found(free_found),
    .index(free_index)
  );

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      enq_hot[e] = enq & ((|same_tag) ? same_tag[e] : (free_index == 2'(e)));
    end
  end

  // Drain the lowest valid entry
  vsch_find_first #(
    .WIDTH(ENTRIES)
  ) u_head (
    .bits (valid_q),
    .found(head_valid),
    .index(head_index)
  );

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head_hot[e] = drain & head_valid & (head_index == 2'(e));
    end
  end

  assign head_tag = tag_data[head_index];
  assign head_data = word_data[head_index];
  assign empty = ~head_valid;

  // Count the entries
  logic [2:0] count;

  always_comb begin
    count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      count = count + 3'(valid_q[e]);
    end
  end

  assign several = count >= 3'd2;
  assign admit_room = count <= 3'd2;

  // Entry rewritten while it drains stays valid with its new word
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~head_hot) | enq_hot;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  entry_tag_q;
    logic [63:0] entry_word_q;

    vsch_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (enq_hot[e]),
      .test_enable(cg_test),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag_q <= enq_tag;
      entry_word_q <= enq_data;
    end

    assign tag_data[e] = entry_tag_q;
    assign word_data[e] = entry_word_q;
  end

  // Bypass a node read or a replay read of a buffered tag
  always_comb begin
    look_data = '0;
    replay_look_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      look_data = look_data | ({64{look_match[e]}} & word_data[e]);
      replay_look_data = replay_look_data | ({64{replay_match[e]}} & word_data[e]);
    end
  end

  assign look_hit = |look_match;
  assign replay_look_hit = |replay_match;

`ifndef SYNTHESIS
  // Check from the first reset on, since rst_n is random at power-up until the reset tree delivers one
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  a_no_overflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    enq |-> (|same_tag) || free_found);

  a_one_per_tag : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(look_match) && $onehot0(replay_match));
`endif

endmodule
