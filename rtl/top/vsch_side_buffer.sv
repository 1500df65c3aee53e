// Buffer with two visible entries and a spare

module vsch_side_buffer #(
  parameter int WIDTH = 176
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             cg_test,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data,
  input  logic             second_pop
);

  logic             head_kept;
  logic             second_kept;
  logic             push;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             extra_valid;
  logic [WIDTH-1:0] extra_data;
  logic             head_load;
  logic             second_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             second_valid_next;
  logic             spare_valid_next;
  logic             head_clock;
  logic             second_clock;
  logic             spare_clock;

  // Let the stop take either visible entry, so that an entry waiting for
  // one side does not hold up the entry behind it when that one goes
  // another way. The entries keep their order: after a pop the older
  // survivor is the head, then the spare or a new entry. The spare refills
  // the visible pair in the cycle of a pop, because the registered ready
  // lets a new entry in only a cycle later.
  assign push        = in_valid & in_ready;
  assign head_kept   = head_valid & ~head_pop;
  assign second_kept = second_valid & ~second_pop;

  // Ready follows the spare, so a push never meets a valid spare
  assign extra_valid = spare_valid | push;
  assign extra_data  = spare_valid ? spare_data : in_data;

  assign head_load         = ~head_kept & (second_kept | extra_valid);
  assign second_load       = (head_kept ^ second_kept) & extra_valid;
  assign spare_load        = head_kept & second_kept & push;
  assign head_valid_next   = head_kept | second_kept | extra_valid;
  assign second_valid_next = (head_kept & second_kept) | second_load;
  assign spare_valid_next  = head_kept & second_kept & extra_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      spare_valid  <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      spare_valid  <= spare_valid_next;
      in_ready     <= in_ready_next;
    end
  end

  // Ready next cycle unless the spare stays occupied
  assign in_ready_next = ~spare_valid_next;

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

  vsch_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (cg_test),
    .gclk        (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= second_kept ? second_data : extra_data;
  end

  always_ff @(posedge second_clock) begin
    second_data <= extra_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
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
    (!head_pop || head_valid) && (!second_pop || second_valid))
    else $error("side buffer popped while empty");

  a_spare_behind : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    spare_valid |-> head_valid && second_valid && !push)
    else $error("side buffer spare out of order");
`endif

endmodule
