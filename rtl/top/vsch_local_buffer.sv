// Three-entry buffer of a stop's own lookups, all entries visible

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
  input  logic [2:0]       entry_pop
);

  logic [2:0] kept;
  logic       push;
  logic [2:0] valid_next;
  logic [2:0] load;
  logic [2:0] entry_clock;
  logic [1:0] head_source;
  logic       second_source;

  // Let the stop take any entry, so that entries waiting for a congested
  // side do not hold up one for another side. The entries keep their order:
  // after the pops the survivors move toward entry 0, oldest first, and a
  // new entry goes behind them. Entry 0 is the oldest.
  assign push = in_valid & in_ready;
  assign kept = entry_valid & ~entry_pop;

  always_comb begin
    // Entry 0: kept, else the oldest survivor above it, else the input
    load[0]        = ~kept[0] & (kept[1] | kept[2] | push);
    head_source    = kept[1] ? 2'd1 : (kept[2] ? 2'd2 : 2'd0);
    // Entry 1: kept when entry 0 is kept too; else the next survivor or the input
    if (kept[0] & kept[1]) begin
      load[1]       = 1'b0;
      second_source = 1'b0;
    end else if (kept[0] | kept[1]) begin
      // one survivor below entry 2 ends in entry 0; entry 2 or the input follows
      load[1]       = kept[2] | push;
      second_source = kept[2];
    end else begin
      // no survivor in entries 0 and 1: entry 2, if kept, went to entry 0
      load[1]       = kept[2] & push;
      second_source = 1'b0;
    end
    // Entry 2: the input behind two survivors
    load[2] = push & ((kept[0] & kept[1]) | (kept[0] & kept[2]) | (kept[1] & kept[2]));
  end

  assign valid_next[0] = kept[0] | kept[1] | kept[2] | push;
  assign valid_next[1] = (kept[0] & kept[1]) | (kept[0] & kept[2]) | (kept[1] & kept[2])
                       | (push & (kept[0] | kept[1] | kept[2]));
  assign valid_next[2] = (kept[0] & kept[1] & kept[2])
                       | (push & ((kept[0] & kept[1]) | (kept[0] & kept[2]) | (kept[1] & kept[2])));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      in_ready    <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      in_ready    <= in_ready_next;
    end
  end

  // Ready next cycle unless all three entries stay occupied
  assign in_ready_next = ~valid_next[2];

  for (genvar i = 0; i < 3; i++) begin : g_gate
    vsch_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load[i]),
      .test_enable (cg_test),
      .gclk        (entry_clock[i])
    );
  end

  always_ff @(posedge entry_clock[0]) begin
    case (head_source)
      2'd1:    entry_data[0] <= entry_data[1];
      2'd2:    entry_data[0] <= entry_data[2];
      default: entry_data[0] <= in_data;
    endcase
  end

  always_ff @(posedge entry_clock[1]) begin
    entry_data[1] <= second_source ? entry_data[2] : in_data;
  end

  always_ff @(posedge entry_clock[2]) begin
    entry_data[2] <= in_data;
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

  a_in_order : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    entry_valid[2] |-> entry_valid[1] && entry_valid[0])
    else $error("local buffer entries out of order");

  a_in_order_second : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    entry_valid[1] |-> entry_valid[0])
    else $error("local buffer entries out of order");
`endif

endmodule
