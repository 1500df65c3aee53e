// Port result buffer

module vsch_result_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic [2:0]  stop_index,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [51:0] in_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [47:0] res_data,
  output logic        release_valid,
  output logic [3:0]  release_vault,
  output logic        release_local
);

  logic        queue_valid;
  logic [51:0] queue_data;
  logic        queue_pop;
  logic        out_free;
  logic        bypass;
  logic        out_load;
  logic [51:0] out_next;
  logic        out_fire;
  logic [3:0]  out_vault;
  logic        out_local;
  logic        out_clock;

  // Fifteen entries behind the output register make the sixteen that the
  // result credits of one port can fill
  vsch_band_fifo #(
    .WIDTH (52),
    .DEPTH (15)
  ) u_queue (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .in_valid      (in_valid & ~bypass),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (queue_valid),
    .out_pop       (queue_pop),
    .out_data      (queue_data)
  );

  // Load the output register from the queue, or straight from the stop while
  // the queue is empty
  assign out_fire  = res_valid & res_ready;
  assign out_free  = ~res_valid | out_fire;
  assign queue_pop = queue_valid & out_free;
  assign bypass    = ~queue_valid & out_free;
  assign out_load  = queue_pop | (bypass & in_valid & in_ready);
  assign out_next  = queue_valid ? queue_data : in_data;

  vsch_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (cg_test),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_vault <= out_next[51:48];
    out_local <= out_next[51:49] == stop_index;
    res_data  <= out_next[47:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= out_load | (res_valid & ~res_ready);
    end
  end

  // Register each release for the allowance count and the credit return,
  // with the credit of the partition below already decoded
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_local <= 1'b0;
    end else begin
      release_valid <= out_fire;
      release_local <= out_fire & out_local;
    end
  end

  always_ff @(posedge core_clk) begin
    release_vault <= out_vault;
  end

endmodule
