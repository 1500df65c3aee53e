// Result merge and result credits

module vsch_result_merge (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic [2:0]  part_id,
  input  logic [31:0] result_limit,
  input  logic        res_valid_west,
  input  logic [2:0]  res_port_west,
  input  logic [47:0] res_data_west,
  output logic        res_grant_west,
  input  logic        res_valid_east,
  input  logic [2:0]  res_port_east,
  input  logic [47:0] res_data_east,
  output logic        res_grant_east,
  output logic [7:0]  credit_avail,
  output logic [7:0]  assured_west,
  output logic [7:0]  assured_east,
  input  logic [7:0]  prs_credit,
  output logic        prs_valid,
  output logic [54:0] prs_data
);

  logic [7:0]  credit_return;
  logic [3:0]  in_flight [8];
  logic [3:0]  flight_base [8];
  logic [4:0]  below_limit [8];
  logic [1:0]  grants [8];
  logic [3:0]  flight_next [8];
  logic [7:0]  one_kept;
  logic [7:0]  two_kept;
  logic [7:0]  one_returned;
  logic [7:0]  two_returned;
  logic [7:0]  credit_one;
  logic [7:0]  credit_two;
  logic        priority_east;
  logic        hold_valid;
  logic [51:0] hold_entry;
  logic [51:0] entry_west;
  logic [51:0] entry_east;
  logic        want_west;
  logic        want_east;
  logic        credit_for_both;
  logic        conflict;
  logic        send_valid;
  logic [51:0] send_entry;
  logic        hold_load;
  logic [51:0] hold_next;
  logic        send_clock_enable;
  logic        hold_clock_enable;
  logic        send_clock;
  logic        hold_clock;

  // Register the returned credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= prs_credit;
    end
  end

  // Check credits for the offered results
  assign want_west       = res_valid_west & credit_one[res_port_west];
  assign want_east       = res_valid_east & credit_one[res_port_east];
  assign credit_for_both = (res_port_west != res_port_east) | credit_two[res_port_west];

  // Arbitrate when two results meet one last credit or one free slot
  assign conflict       = want_west & want_east & (~credit_for_both | hold_valid);
  assign res_grant_west = want_west & ~(conflict & priority_east);
  assign res_grant_east = want_east & ~(conflict & ~priority_east);

  // Hand the priority to the loser of a conflict
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      priority_east <= 1'b0;
    end else if (conflict) begin
      priority_east <= ~priority_east;
    end
  end

  // Take back returned credits and compare with the limits ahead of the grants,
  // so that the late grants only select among ready comparisons. Entry k holds
  // the test for k - 1 more results in flight. A return for a port with nothing
  // in flight is ignored.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      flight_base[port] = in_flight[port] - 4'(credit_return[port] && in_flight[port] != 4'd0);
      for (int step = 0; step < 5; step++) begin
        below_limit[port][step] = {1'b0, flight_base[port]} + 5'(step) < {1'b0, result_limit[4 * port +: 4]} + 5'd1;
      end
    end
  end

  // Add the grants of this cycle
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      grants[port]      = 2'(res_grant_west && res_port_west == 3'(port)) + 2'(res_grant_east && res_port_east == 3'(port));
      flight_next[port] = flight_base[port] + 4'(grants[port]);
    end
  end

  // Register the counts, and the credit flags both without and with a return
  // in the next cycle, so that a returned credit counts in the cycle after it
  // reaches the pin
  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!rst_n) begin
        in_flight[port]    <= '0;
        one_kept[port]     <= 1'b0;
        two_kept[port]     <= 1'b0;
        one_returned[port] <= 1'b0;
        two_returned[port] <= 1'b0;
      end else begin
        in_flight[port] <= flight_next[port];
        one_kept[port]  <= below_limit[port][3'(grants[port]) + 3'd1];
        two_kept[port]  <= below_limit[port][3'(grants[port]) + 3'd2];
        if (flight_base[port] == 4'd0 && grants[port] == 2'd0) begin
          one_returned[port] <= below_limit[port][3'(grants[port]) + 3'd1];
          two_returned[port] <= below_limit[port][3'(grants[port]) + 3'd2];
        end else begin
          one_returned[port] <= below_limit[port][grants[port]];
          two_returned[port] <= below_limit[port][3'(grants[port]) + 3'd1];
        end
      end
    end
  end

  assign credit_one   = (credit_return & one_returned) | (~credit_return & one_kept);
  assign credit_two   = (credit_return & two_returned) | (~credit_return & two_kept);
  assign credit_avail = credit_one;

  // Tell each vault which ports are sure to grant its offer: two credits are
  // left and the vault would win a conflict with the held result. A vault
  // that would have to park an offer keeps the write buffer free for it.
  assign assured_west = credit_two & {8{~(hold_valid & priority_east)}};
  assign assured_east = credit_two & {8{~(hold_valid & ~priority_east)}};

  // Order the results: held first, then west, then east
  assign entry_west  = {1'b0, res_port_west, res_data_west};
  assign entry_east  = {1'b1, res_port_east, res_data_east};
  assign send_valid  = hold_valid | res_grant_west | res_grant_east;
  assign send_entry  = hold_valid ? hold_entry : (res_grant_west ? entry_west : entry_east);
  assign hold_load   = hold_valid ? (res_grant_west | res_grant_east) : (res_grant_west & res_grant_east);
  assign hold_next   = (hold_valid & res_grant_west) ? entry_west : entry_east;

  // Track the held result
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  // Open the data clocks on offers rather than grants, which settle too late for
  // the gate; a register that loads without a grant holds data nobody reads
  assign hold_clock_enable = hold_valid ? (res_valid_west | res_valid_east) : (res_valid_west & res_valid_east);
  assign send_clock_enable = hold_valid | res_valid_west | res_valid_east | ~rst_n;

  // Load the held result on a gated clock
  vsch_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_clock_enable),
    .test_enable (cg_test),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_entry <= hold_next;
  end

  // Drive the result port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prs_valid <= 1'b0;
    end else begin
      prs_valid <= send_valid;
    end
  end

  // Load the result data on a gated clock, and clear it in reset to keep the
  // return lane free of unknowns
  vsch_clock_gate u_send_gate (
    .clk         (core_clk),
    .enable      (send_clock_enable),
    .test_enable (cg_test),
    .gclk        (send_clock)
  );

  always_ff @(posedge send_clock) begin
    if (!rst_n) begin
      prs_data <= '0;
    end else begin
      prs_data <= {part_id, send_entry};
    end
  end

endmodule
