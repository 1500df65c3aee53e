// Onward lane arbiter

module vsch_lane_arbiter (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [2:0] weight,
  input  logic       through_request,
  input  logic       local_request,
  input  logic       advance,
  output logic       through_grant,
  output logic       local_grant
);

  logic [2:0] turns;
  logic       local_turn;

  // Give the through traffic as many turns as it has ports behind it, then
  // one to the local port. Each port then gets an equal share of a full
  // lane, where a plain round robin halves the far ports' share at every stop.
  assign local_turn    = local_request & (~through_request | (turns >= weight));
  assign local_grant   = local_turn;
  assign through_grant = through_request & ~local_turn;

  // Count the through turns taken while the local port waits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      turns <= '0;
    end else if (advance) begin
      if (local_turn) begin
        turns <= '0;
      end else if (local_request && turns != 3'd7) begin
        turns <= turns + 3'd1;
      end
    end
  end

endmodule
