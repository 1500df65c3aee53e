// Pending request list

module vsch_pending (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic [15:0] queued_banks,
  input  logic        push,
  input  logic [7:0]  push_tag,
  input  logic [23:0] push_node,
  input  logic        replay_push,
  input  logic [7:0]  replay_tag,
  input  logic [23:0] replay_node,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  pick_tag,
  output logic [23:0] pick_node,
  output logic        full,
  output logic        three_free,
  output logic        four_free
);

  localparam int ENTRIES = 16;
  localparam int GUARD = 16;

  logic [ENTRIES-1:0] valid_q;
  logic [31:0]        entry_data [ENTRIES];
  logic [4:0]         skip_q;

  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES:0]   older_eligible;
  logic               take_head;
  logic [ENTRIES-1:0] pick_hot;
  logic [ENTRIES-1:0] shift;
  logic [ENTRIES:0]   at_count;
  logic [ENTRIES-1:0] push_hot;
  logic [ENTRIES-1:0] replay_hot;
  logic [ENTRIES:0]   valid_above;

  // Mark entries whose bank had no queue entry at the start of the cycle
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      eligible[k] = valid_q[k] & ~queued_banks[entry_data[k][3:0]];
    end
  end

  // Take the oldest marked entry, else the head; take the head anyway once it
  // has been passed GUARD times
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k <= ENTRIES; k++) begin
      older_eligible[k] = seen;
      if (k < ENTRIES) seen = seen | eligible[(k < ENTRIES) ? k : 0];
    end
  end

  assign take_head = (skip_q >= 5'(GUARD)) | ~older_eligible[ENTRIES];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      pick_hot[k] = take_head ? (k == 0) : (eligible[k] & ~older_eligible[k]);
      shift[k] = pop & (take_head | older_eligible[k+1]);
    end
  end

  always_comb begin
    {pick_tag, pick_node} = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      {pick_tag, pick_node} = {pick_tag, pick_node} | ({32{pick_hot[k]}} & entry_data[k]);
    end
  end

  // Count the passes of the head
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skip_q <= '0;
    end else if (pop) begin
      skip_q <= (take_head | eligible[0]) ? 5'd0 : skip_q + 5'd1;
    end
  end

  // Place pushes after the last entry that stays; the replay goes behind the other push
  assign valid_above = {1'b0, valid_q};

  always_comb begin
    for (int k = 0; k <= ENTRIES; k++) begin
      at_count[k] = ~valid_above[k] & ((k == 0) | valid_above[(k == 0) ? 0 : k - 1]);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      push_hot[k] = push & (pop ? at_count[k+1] : at_count[k]);
      if (push) begin
        replay_hot[k] = replay_push & (pop ? at_count[k] : ((k > 0) & at_count[(k == 0) ? 0 : k - 1]));
      end else begin
        replay_hot[k] = replay_push & (pop ? at_count[k+1] : at_count[k]);
      end
    end
  end

  // Collapse the taken entry and store the pushes
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        entry_clk;
    logic        load;
    logic [31:0] entry_q;
    logic [31:0] above;

    assign above = (k == ENTRIES - 1) ? '0 : entry_data[(k == ENTRIES - 1) ? k : k + 1];
    assign load = push_hot[k] | replay_hot[k] | (shift[k] & valid_above[k+1]);

    vsch_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (load),
      .test_enable(cg_test),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_hot[k]) entry_q <= {push_tag, push_node};
      else if (replay_hot[k]) entry_q <= {replay_tag, replay_node};
      else entry_q <= above;
    end

    assign entry_data[k] = entry_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        valid_q[k] <= (shift[k] ? valid_above[k+1] : valid_q[k]) | push_hot[k] | replay_hot[k];
      end
    end
  end

  assign head_valid = valid_q[0];
  assign full = valid_q[ENTRIES-1];
  assign three_free = ~valid_q[ENTRIES-3];
  assign four_free = ~valid_q[ENTRIES-4];

`ifndef SYNTHESIS
  // Check from the first reset on, since rst_n is random at power-up until the reset tree delivers one
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  a_no_overflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $countones(valid_q) - 32'(pop) + 32'(push) + 32'(replay_push) <= ENTRIES);

  a_push_placed : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $countones(push_hot) == 32'(push) && $countones(replay_hot) == 32'(replay_push));

  a_no_underflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pop |-> head_valid);

  a_packed : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (valid_q & (valid_q + 16'd1)) == '0);
`endif

endmodule
