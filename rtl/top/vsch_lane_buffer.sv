// Two-entry lane buffer

module vsch_lane_buffer #(
  parameter int WIDTH = 176
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             cg_test,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic             push;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             head_load;
  logic             second_load;
  logic             head_clock;
  logic             second_clock;

  assign push = in_valid & in_ready;

  // Keep the head in one register, so the merge reads it without a mux.
  // The head takes the second entry on a pop, or the input when it empties.
  assign head_load   = (out_pop & second_valid) | (push & (~out_valid | (out_pop & ~second_valid)));
  assign second_load = push & out_valid & ~(out_pop & ~second_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      second_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      out_valid    <= head_load | (out_valid & ~out_pop);
      second_valid <= second_load | (second_valid & ~out_pop);
      in_ready     <= in_ready_next;
    end
  end

  // Full after this cycle when both entries stay occupied
  assign in_ready_next = ~((second_valid & ~out_pop) | (out_valid & push & ~out_pop));

  vsch_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (cg_test),
    .gclk        (head_clock)
  );

  vsch_clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (second_load),
    .test_enable (cg_test),
    .gclk        (second_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= second_valid ? second_data : in_data;
  end

  always_ff @(posedge second_clock) begin
    second_data <= in_data;
  end

`ifndef SYNTHESIS
  // Check from the end of the first reset of 16 cycles or more, which the
  // core reset's minimum length gives. At power-up the reset tree shifts
  // random levels for a few cycles, and a random low level resets this unit
  // but not the partition or stop that feeds it.
  int unsigned reset_cycles = 0;
  bit          reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n !== 1'b0)
      reset_cycles <= 0;
    else if (reset_cycles < 16)
      reset_cycles <= reset_cycles + 1;
    else
      reset_seen <= 1'b1;
  end

  a_pop_valid : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    out_pop |-> out_valid)
    else $error("lane buffer popped while empty");
`endif

endmodule
