// Configuration stage

module vsch_config_stage (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        enable_in,
  input  logic [8:0]  allowance_in,
  input  logic        load_valid_in,
  input  logic [2:0]  load_index_in,
  input  logic [57:0] load_data_in,
  output logic        enable_out,
  output logic [8:0]  allowance_out,
  output logic        load_valid_out,
  output logic [2:0]  load_index_out,
  output logic [57:0] load_data_out
);

  // Copy the settings and the descriptor load bus one stop along the band,
  // so a change reaches the ingress of stop q after q + 1 cycles
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_out     <= 1'b0;
      load_valid_out <= 1'b0;
    end else begin
      enable_out     <= enable_in;
      load_valid_out <= load_valid_in;
    end
  end

  always_ff @(posedge core_clk) begin
    allowance_out  <= allowance_in;
    load_index_out <= load_index_in;
    load_data_out  <= load_data_in;
  end

endmodule
