// Configuration stage

module vsch_config_stage (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         enable_in,
  input  logic [8:0]   allowance_in,
  input  logic [463:0] desc_in,
  output logic         enable_out,
  output logic [8:0]   allowance_out,
  output logic [463:0] desc_out
);

  // Copy the settings one stop along the band, so a commit or an enable
  // reaches the ingress of stop q after q + 1 cycles
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_out <= 1'b0;
    end else begin
      enable_out <= enable_in;
    end
  end

  always_ff @(posedge core_clk) begin
    allowance_out <= allowance_in;
    desc_out      <= desc_in;
  end

endmodule
