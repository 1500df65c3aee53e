// Request queue and bank scheduler

module vsch_sched #(
  parameter int QUEUE_DEPTH = 28
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic [5:0]  bank_time,
  input  logic        credit_in,
  input  logic        ins_valid,
  input  logic [23:0] ins_node,
  input  logic [7:0]  ins_tag,
  output logic        room,
  output logic        empty,
  output logic [15:0] queued_banks,
  output logic        req_valid,
  output logic [23:0] req_node,
  output logic [7:0]  req_tag,
  output logic [5:0]  queue_count
);

  localparam int N = QUEUE_DEPTH;
  localparam int SLOT_BITS = $clog2(N);
  localparam int AGE_BITS = N * (N - 1) / 2;

  // Upper triangle of the age matrix: bit (i, j), i < j, set when i is older
  function automatic int age_index(int i, int j);
    return i * N - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  logic [N-1:0]        valid_q;
  logic [23:0]         node_q [N];
  logic [7:0]          tag_q [N];
  logic [AGE_BITS-1:0] age_q;
  logic [5:0]          timer_q [16];
  logic [5:0]          timer_load_q;
  logic [7:0]          credit_q;
  logic [5:0]          count_q;

  logic [15:0]         busy;
  logic [N-1:0]        ready;
  logic [N-1:0]        blocked;
  logic [N-1:0]        select;
  logic                issue;
  logic [15:0]         issue_bank;
  logic [23:0]         issue_node;
  logic [7:0]          issue_tag;

  logic                slot_found;
  logic [SLOT_BITS-1:0] slot;
  logic                insert;
  logic [N-1:0]        insert_hot;

  // Read bank state
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      busy[b] = timer_q[b] != 6'd0;
    end
  end

  // Mark ready entries
  always_comb begin
    for (int i = 0; i < N; i++) begin
      ready[i] = valid_q[i] & ~busy[node_q[i][3:0]];
    end
  end

  // Pick the oldest ready entry
  always_comb begin
    for (int i = 0; i < N; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          blocked[i] = blocked[i] | (ready[j] & age_q[age_index(j, i)]);
        end else if (j > i) begin
          blocked[i] = blocked[i] | (ready[j] & ~age_q[age_index(i, j)]);
        end
      end
      select[i] = ready[i] & ~blocked[i];
    end
  end

  assign issue = (credit_q != 8'd0) & (|ready);

  // Gather the selected request
  always_comb begin
    issue_bank = '0;
    issue_node = '0;
    issue_tag = '0;
    for (int i = 0; i < N; i++) begin
      for (int b = 0; b < 16; b++) begin
        issue_bank[b] = issue_bank[b] | (select[i] & (node_q[i][3:0] == 4'(b)));
      end
      issue_node = issue_node | ({24{select[i]}} & node_q[i]);
      issue_tag = issue_tag | ({8{select[i]}} & tag_q[i]);
    end
  end

  // Load bank timers with the busy cycles that follow an issue
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      timer_load_q <= 6'd27;
    end else begin
      timer_load_q <= (bank_time == 6'd0) ? 6'd0 : bank_time - 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 16; b++) begin
      if (!rst_n) begin
        timer_q[b] <= 6'd0;
      end else if (issue && issue_bank[b]) begin
        timer_q[b] <= timer_load_q;
      end else if (timer_q[b] != 6'd0) begin
        timer_q[b] <= timer_q[b] - 6'd1;
      end
    end
  end

  // Count link credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_q <= 8'd0;
    end else begin
      credit_q <= credit_q + 8'(credit_in) - 8'(issue);
    end
  end

  // Find a free slot
  vsch_find_first #(
    .WIDTH(N)
  ) u_free_slot (
    .bits (~valid_q),
    .found(slot_found),
    .index(slot)
  );

  assign room = slot_found;
  assign empty = ~|valid_q;
  assign insert = ins_valid & slot_found;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      insert_hot[i] = insert & (slot == SLOT_BITS'(i));
    end
  end

  // Update entry valid bits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~(select & {N{issue}})) | insert_hot;
    end
  end

  // Write entry payloads
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic        entry_clk;
    logic [23:0] entry_node_q;
    logic [7:0]  entry_tag_q;

    vsch_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (insert_hot[i]),
      .test_enable(cg_test),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_node_q <= ins_node;
      entry_tag_q <= ins_tag;
    end

    assign node_q[i] = entry_node_q;
    assign tag_q[i] = entry_tag_q;
  end

  // Register the banks that hold queue entries. The entry issued in this cycle
  // is left out here, and the entry inserted in this cycle is added from its own
  // register, so the fill path starts at flops.
  logic [15:0] kept_banks;
  logic [15:0] kept_banks_q;
  logic [15:0] inserted_bank_q;

  always_comb begin
    kept_banks = '0;
    for (int i = 0; i < N; i++) begin
      for (int b = 0; b < 16; b++) begin
        kept_banks[b] = kept_banks[b] | (valid_q[i] & ~(issue & select[i]) & (node_q[i][3:0] == 4'(b)));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      kept_banks_q <= '0;
      inserted_bank_q <= '0;
    end else begin
      kept_banks_q <= kept_banks;
      for (int b = 0; b < 16; b++) begin
        inserted_bank_q[b] <= insert & (ins_node[3:0] == 4'(b));
      end
    end
  end

  assign queued_banks = kept_banks_q | inserted_bank_q;

  // Age new entries as youngest
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (insert_hot[j]) begin
          age_q[age_index(i, j)] <= 1'b1;
        end else if (insert_hot[i]) begin
          age_q[age_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Register the issue
  logic issue_clk;

  vsch_clock_gate u_issue_gate (
    .clk        (core_clk),
    .enable     (issue),
    .test_enable(cg_test),
    .gclk       (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    req_node <= issue_node;
    req_tag <= issue_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  // Count queued entries
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= 6'd0;
    end else begin
      count_q <= count_q + 6'(insert) - 6'(issue);
    end
  end

  assign queue_count = count_q;

  // Collect the banks of the valid entries for the check
  logic [15:0] present_banks;

  always_comb begin
    present_banks = '0;
    for (int i = 0; i < N; i++) begin
      for (int b = 0; b < 16; b++) begin
        present_banks[b] = present_banks[b] | (valid_q[i] & (node_q[i][3:0] == 4'(b)));
      end
    end
  end

`ifndef SYNTHESIS
  // Check from the first reset on, since rst_n is random at power-up until the reset tree delivers one
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // Selected bank reads busy in the next cycle
  a_bank_marked : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    issue && timer_load_q != 6'd0 |=> (busy & $past(issue_bank)) == $past(issue_bank));

  // A ready entry with a credit issues in the same cycle
  a_no_bubble : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (|ready) && credit_q != 8'd0 |-> issue && $onehot(select));

  // The bank vector holds exactly the banks of the valid entries
  a_queued_banks : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    queued_banks == present_banks);

  // An inserted entry can be selected in the next cycle
  a_insert_valid : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    insert |=> (valid_q & $past(insert_hot)) != '0);
`endif

endmodule
