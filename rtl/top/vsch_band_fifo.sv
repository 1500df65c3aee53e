// Band FIFO

module vsch_band_fifo #(
  parameter int WIDTH = 176,
  parameter int DEPTH = 2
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

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  push;
  logic                  ready_next;
  logic [WIDTH-1:0]      stored [2**PTR_BITS];

  assign push = in_valid & in_ready;

  // Track fill level and pointers. Full is decided from the current
  // count alone, to keep the adder off the ready path.
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(out_pop);
  assign ready_next = ~(((count == FULL) & ~out_pop) | ((count == FULL - 1'b1) & push & ~out_pop));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      in_ready  <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= ready_next;
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (out_pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // Store each entry behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    vsch_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push && write_ptr == PTR_BITS'(index)),
      .test_enable (cg_test),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= in_data;
    end

    assign stored[index] = entry;
  end

  // Fill the read mux up to a power of two; the pointer never selects these
  for (genvar index = DEPTH; index < 2**PTR_BITS; index++) begin : g_spare
    assign stored[index] = '0;
  end

  assign out_valid = (count != '0);
  assign out_data  = stored[read_ptr];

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
    else $error("band FIFO popped while empty");
`endif

endmodule
