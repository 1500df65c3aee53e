// Round-robin arbiter

module vsch_band_arbiter #(
  parameter int WIDTH = 3
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] eligible;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] chosen;

  // Prefer requesters above the last winner, else wrap to the lowest
  assign masked = request & eligible;
  assign chosen = (masked != '0) ? masked : request;
  assign grant  = chosen & (~chosen + 1'b1);

  // Move the mask past the winner once its transfer happens
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      eligible <= '1;
    end else if (advance) begin
      eligible <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
