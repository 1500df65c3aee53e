// Port result buffer

module vsch_result_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [51:0] in_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [47:0] res_data,
  output logic        release_valid,
  output logic [3:0]  release_vault
);

  logic        queue_valid;
  logic [51:0] queue_data;
  logic        queue_pop;
  logic        out_fire;
  logic [3:0]  out_vault;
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
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (queue_valid),
    .out_pop       (queue_pop),
    .out_data      (queue_data)
  );

  // Output register at the port
  assign out_fire  = res_valid & res_ready;
  assign queue_pop = queue_valid & (~res_valid | out_fire);

  vsch_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (queue_pop),
    .test_enable (cg_test),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_vault <= queue_data[51:48];
    res_data  <= queue_data[47:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= queue_pop | (res_valid & ~res_ready);
    end
  end

  // Register each release for the allowance count and the credit return
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= out_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    release_vault <= out_vault;
  end

endmodule
