// Lookup input buffer

module vsch_inbuf (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [171:0] in_data,
  output logic         head_valid,
  output logic [171:0] head_data,
  input  logic         pop
);

  logic       write_q;
  logic       read_q;
  logic [1:0] count_q;
  logic       take;
  logic [1:0] count_next;
  logic [171:0] slot_data [2];

  assign take = in_valid & in_ready;
  assign count_next = count_q + 2'(take) - 2'(pop);

  // Store accepted lookups
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clk;
    logic [171:0] slot_q;

    vsch_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (take && write_q == 1'(s)),
      .test_enable(cg_test),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= in_data;
    end

    assign slot_data[s] = slot_q;
  end

  // Move the pointers and register ready
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      count_q <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (take) write_q <= ~write_q;
      if (pop) read_q <= ~read_q;
      count_q <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  assign head_valid = count_q != 2'd0;
  assign head_data = slot_data[read_q];

`ifndef SYNTHESIS
  // Check from the first reset on, since rst_n is random at power-up until the reset tree delivers one
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  a_pop_valid : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pop |-> head_valid);
`endif

endmodule
