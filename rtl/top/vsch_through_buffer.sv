// Three-entry through-lane buffer

module vsch_through_buffer #(
  parameter int WIDTH = 176
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             cg_test,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [2:0]       valid;
  logic [2:0]       kept;
  logic [2:0]       filled;
  logic [2:0]       load;
  logic [2:0]       valid_next;
  logic             push;
  logic [WIDTH-1:0] entry [3];

  assign push = in_valid & in_ready;

  // Shift the entries down on a pop, so that the head stays in one
  // register and the stop reads it without a mux. The third entry lets the
  // lane keep moving through a one-cycle stall at the next stop, which the
  // registered ready would otherwise pass back as an idle cycle.
  assign kept[0] = out_pop ? valid[1] : valid[0];
  assign kept[1] = out_pop ? valid[2] : valid[1];
  assign kept[2] = ~out_pop & valid[2];

  assign filled[0] = push & ~kept[0];
  assign filled[1] = push & kept[0] & ~kept[1];
  assign filled[2] = push & kept[1] & ~kept[2];

  assign load[0] = (out_pop & valid[1]) | filled[0];
  assign load[1] = (out_pop & valid[2]) | filled[1];
  assign load[2] = filled[2];

  assign valid_next = kept | filled;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid    <= '0;
      in_ready <= 1'b0;
    end else begin
      valid    <= valid_next;
      in_ready <= ~valid_next[2];
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_next;

    vsch_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load[index]),
      .test_enable (cg_test),
      .gclk        (entry_clock)
    );

    if (index < 2) begin : g_shift
      assign entry_next = (out_pop & valid[index+1]) ? entry[index+1] : in_data;
    end else begin : g_last
      assign entry_next = in_data;
    end

    always_ff @(posedge entry_clock) begin
      entry[index] <= entry_next;
    end
  end

  assign out_valid = valid[0];
  assign out_data  = entry[0];

`ifndef SYNTHESIS
  // Check from the first reset on, since rst_n is random at power-up until the reset tree delivers one
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  a_pop_valid : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    out_pop |-> out_valid)
    else $error("through buffer popped while empty");
`endif

endmodule
