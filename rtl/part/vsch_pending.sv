// Pending request FIFO

module vsch_pending (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic        push,
  input  logic [7:0]  push_tag,
  input  logic [23:0] push_node,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_tag,
  output logic [23:0] head_node,
  output logic        full,
  output logic        two_free
);

  logic [3:0]  write_q;
  logic [3:0]  read_q;
  logic [4:0]  count_q;
  logic [31:0] slot_data [16];

  // Store pushed requests
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_q;

    vsch_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (push && write_q == 4'(s)),
      .test_enable(cg_test),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {push_tag, push_node};
    end

    assign slot_data[s] = slot_q;
  end

  // Move the pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_q <= 4'd0;
      read_q <= 4'd0;
      count_q <= 5'd0;
    end else begin
      if (push) write_q <= write_q + 4'd1;
      if (pop) read_q <= read_q + 4'd1;
      count_q <= count_q + 5'(push) - 5'(pop);
    end
  end

  assign head_valid = count_q != 5'd0;
  assign {head_tag, head_node} = slot_data[read_q];
  assign full = count_q == 5'd16;
  assign two_free = count_q <= 5'd14;

  a_no_overflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    push |-> !full || pop);

  a_no_underflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid);

endmodule
