// Result credit return

module vsch_credit_return (
  input  logic        core_clk,
  input  logic [7:0]  stop_rst_n,
  input  logic [7:0]  release_valid,
  input  logic [23:0] release_part,
  input  logic [7:0]  release_local,
  output logic [63:0] prs_credit
);

  // Each port owns one chain of stage registers in each direction, one
  // stage per stop. A port releases one entry per cycle at most, so a
  // credit never meets another in its chain and needs no arbitration.
  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [7:0] valid_at;
    logic [2:0] part_at [8];

    assign valid_at[port] = release_valid[port];
    assign part_at[port]  = release_part[port*3 +: 3];

    // Take the credit of the port's own partition from the release register
    assign prs_credit[port*8+port] = release_local[port];

    // Decode at each stage whether the credit ends at its stop, so that the
    // stage register itself drives the partition's credit bit
    for (genvar stop = 0; stop < 8; stop++) begin : g_stop
      if (stop > port) begin : g_east
        logic credit_q;

        always_ff @(posedge core_clk) begin
          if (!stop_rst_n[stop]) begin
            credit_q <= 1'b0;
          end else begin
            credit_q <= valid_at[stop-1] & (part_at[stop-1] == 3'(stop));
          end
        end

        assign prs_credit[stop*8+port] = credit_q;

        // Move the credits for partitions further east one stop on
        if (stop < 7) begin : g_pass
          logic       valid_q;
          logic [2:0] part_q;

          always_ff @(posedge core_clk) begin
            if (!stop_rst_n[stop]) begin
              valid_q <= 1'b0;
            end else begin
              valid_q <= valid_at[stop-1] & (part_at[stop-1] > 3'(stop));
            end
          end

          always_ff @(posedge core_clk) begin
            part_q <= part_at[stop-1];
          end

          assign valid_at[stop] = valid_q;
          assign part_at[stop]  = part_q;
        end
      end else if (stop < port) begin : g_west
        logic credit_q;

        always_ff @(posedge core_clk) begin
          if (!stop_rst_n[stop]) begin
            credit_q <= 1'b0;
          end else begin
            credit_q <= valid_at[stop+1] & (part_at[stop+1] == 3'(stop));
          end
        end

        assign prs_credit[stop*8+port] = credit_q;

        // Move the credits for partitions further west one stop on
        if (stop > 0) begin : g_pass
          logic       valid_q;
          logic [2:0] part_q;

          always_ff @(posedge core_clk) begin
            if (!stop_rst_n[stop]) begin
              valid_q <= 1'b0;
            end else begin
              valid_q <= valid_at[stop+1] & (part_at[stop+1] < 3'(stop));
            end
          end

          always_ff @(posedge core_clk) begin
            part_q <= part_at[stop+1];
          end

          assign valid_at[stop] = valid_q;
          assign part_at[stop]  = part_q;
        end
      end
    end
  end

endmodule
