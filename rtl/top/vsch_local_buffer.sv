// Three-entry buffer with every entry visible, for a stop's own lookups and
// for the lookups that arrive for its partition

module vsch_local_buffer #(
  parameter int WIDTH = 176
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             cg_test,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,
  output logic [2:0]       entry_valid,
  output logic [WIDTH-1:0] entry_data [3],
  output logic [2:0]       entry_older,
  input  logic [2:0]       entry_pop
);

  logic       push;
  logic [2:0] slot;
  logic [2:0] valid_next;
  logic [2:0] entry_clock;

  // Let the stop take any entry, so that entries waiting for a congested
  // side or a busy vault do not hold up one going elsewhere. An entry stays
  // in its slot from push to pop, so a pop never moves data, and the age
  // of the entries is kept beside them: entry_older[0] is set when slot 0
  // is older than slot 1, entry_older[1] slot 0 than slot 2, entry_older[2]
  // slot 1 than slot 2. Ready is high only while a slot is free in this
  // cycle, so a push takes the lowest free slot, chosen from registers.
  assign push = in_valid & in_ready;
  assign slot = {entry_valid[1] & entry_valid[0] & ~entry_valid[2],
                 entry_valid[0] & ~entry_valid[1],
                 ~entry_valid[0]};

  assign valid_next    = (entry_valid & ~entry_pop) | ({3{push}} & slot);
  assign in_ready_next = ~&valid_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      in_ready    <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      in_ready    <= in_ready_next;
    end
  end

  // A new entry is younger than every other slot
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_older <= '0;
    end else if (push) begin
      if (slot[0]) entry_older <= {entry_older[2], 2'b00};
      if (slot[1]) entry_older <= {1'b0, entry_older[1], 1'b1};
      if (slot[2]) entry_older <= {1'b1, 1'b1, entry_older[0]};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_entry
    vsch_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push & slot[i]),
      .test_enable (cg_test),
      .gclk        (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry_data[i] <= in_data;
    end
  end

`ifndef SYNTHESIS
  // Check from the end of the first reset of 16 cycles or more, which the
  // core reset's minimum length gives. At power-up the reset tree shifts
  // random levels for a few cycles, and a random low level resets this unit
  // but not the stop that feeds it.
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
    (entry_pop & ~entry_valid) == '0)
    else $error("local buffer popped while empty");

  a_push_free : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push |-> slot != '0)
    else $error("local buffer pushed while full");
`endif

endmodule
