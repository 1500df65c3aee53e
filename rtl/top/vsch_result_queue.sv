// Partition result queue

module vsch_result_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic        in_valid,
  input  logic [54:0] in_data,
  output logic        out_head_valid,
  output logic [54:0] out_head_data,
  input  logic        out_head_pop,
  output logic        out_second_valid,
  output logic [54:0] out_second_data,
  input  logic        out_second_pop
);

  logic        direct;
  logic        store_ready;
  logic        store_valid;
  logic [54:0] store_data;
  logic        head_ready;
  logic        head_valid;
  logic [54:0] head_data;

  // The partition sends only against result credits and has no ready, so
  // the queue holds sixteen results, the most that its credits allow when
  // every port's limit comes from the top's register.
  vsch_band_fifo #(
    .WIDTH (55),
    .DEPTH (13)
  ) u_store (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .in_valid      (in_valid & ~direct),
    .in_ready      (store_ready),
    .in_data       (in_data),
    .out_valid     (store_valid),
    .out_pop       (store_valid & head_ready),
    .out_data      (store_data)
  );

  // Write straight into the head registers while the store is empty
  assign direct     = ~store_valid & head_ready;
  assign head_valid = direct ? in_valid : store_valid;
  assign head_data  = direct ? in_data : store_data;

  // Show both head entries to the stop, so that a result for a congested
  // side does not hold up the one behind it
  vsch_side_buffer #(
    .WIDTH (55)
  ) u_head (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .in_valid      (head_valid),
    .in_ready      (head_ready),
    .in_ready_next (),
    .in_data       (head_data),
    .head_valid    (out_head_valid),
    .head_data     (out_head_data),
    .head_pop      (out_head_pop),
    .second_valid  (out_second_valid),
    .second_data   (out_second_data),
    .second_pop    (out_second_pop)
  );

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

  a_no_overflow : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    in_valid |-> direct || store_ready)
    else $error("result queue overflow");
`endif

endmodule
