// Tag state maps

module vsch_tag_table (
  input  logic       core_clk,
  input  logic       rst_n,

  // Allocation, parked at once or with its first-node context kept here
  input  logic       alloc,
  input  logic       alloc_park,
  input  logic       alloc_first,
  input  logic [2:0] alloc_port,
  output logic       alloc_valid,
  output logic [7:0] alloc_tag,

  // Issue marks the tag outstanding
  input  logic       issue,
  input  logic [7:0] issue_tag,

  // Capture stage, one flit
  input  logic [7:0] rsp_tag,
  input  logic       rsp_first,
  input  logic       rsp_late,
  output logic       rsp_outstanding,
  output logic       rsp_retired,
  output logic       rsp_parked,
  output logic       rsp_first_node,
  output logic [2:0] rsp_port,

  // Node outcome ends the first node
  input  logic       node_done,
  input  logic [7:0] node_done_tag,

  // Late flit frees its tag, a cycle after it was seen
  input  logic       late_release,
  input  logic [7:0] late_tag,

  // Order break of the held first flit
  input  logic       order_break,
  input  logic [7:0] break_tag,

  // Result offer
  input  logic [7:0] result_tag,
  input  logic       result_release,
  input  logic       result_park,
  input  logic       result_unpark,

  // Replay read-back
  input  logic [7:0] readback_tag,
  output logic       readback_retired,
  output logic       readback_first_node,
  output logic [2:0] readback_port,

  // Follow-on park, replayed as a parked lookup
  input  logic [7:0] follow_tag,
  input  logic       follow_park,

  // Replay candidates: parked results, then parked lookups and follow-ons
  input  logic       replay_take,
  output logic       replay_valid,
  output logic [7:0] replay_tag,
  input  logic       renew_take,
  output logic       renew_valid,
  output logic [7:0] renew_tag,

  output logic       busy
);

  logic [255:0] free_q;
  logic [255:0] outstanding_q;
  logic [255:0] retired_q;
  logic [255:0] parked_q;
  logic [255:0] parked_new_q;
  logic [255:0] first_q;
  logic [2:0]   port_q [256];

  logic [255:0] alloc_hot;
  logic [255:0] issue_hot;
  logic [255:0] rsp_hot;
  logic [255:0] break_hot;
  logic [255:0] result_hot;
  logic [255:0] follow_hot;
  logic [255:0] late_hot;
  logic [255:0] done_hot;
  logic [255:0] renew_hot;

  // Decode the tags
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      alloc_hot[i] = alloc_tag == 8'(i);
      issue_hot[i] = issue_tag == 8'(i);
      rsp_hot[i] = rsp_tag == 8'(i);
      break_hot[i] = break_tag == 8'(i);
      result_hot[i] = result_tag == 8'(i);
      follow_hot[i] = follow_tag == 8'(i);
      late_hot[i] = late_tag == 8'(i);
      done_hot[i] = node_done_tag == 8'(i);
      renew_hot[i] = renew_tag == 8'(i);
    end
  end

  // Look up the flit and result tags
  assign rsp_outstanding = outstanding_q[rsp_tag];
  assign rsp_retired = retired_q[rsp_tag];
  assign rsp_parked = parked_q[rsp_tag];
  assign rsp_first_node = first_q[rsp_tag];
  assign rsp_port = port_q[rsp_tag];
  assign readback_retired = retired_q[readback_tag];
  assign readback_first_node = first_q[readback_tag];
  assign readback_port = port_q[readback_tag];

  // Update the maps
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_q <= '1;
      outstanding_q <= '0;
      retired_q <= '0;
      parked_q <= '0;
      parked_new_q <= '0;
      first_q <= '0;
    end else begin
      free_q <= (free_q & ~({256{alloc}} & alloc_hot))
              | ({256{late_release}} & late_hot)
              | ({256{result_release}} & result_hot);
      outstanding_q <= (outstanding_q & ~({256{rsp_first}} & rsp_hot))
                     | ({256{issue}} & issue_hot);
      retired_q <= (retired_q & ~({256{rsp_late}} & rsp_hot))
                 | ({256{order_break}} & break_hot);
      parked_q <= (parked_q & ~({256{result_unpark}} & result_hot))
                | ({256{order_break}} & break_hot)
                | ({256{result_park}} & result_hot);
      parked_new_q <= (parked_new_q & ~({256{renew_take}} & renew_hot))
                    | ({256{alloc && alloc_park}} & alloc_hot)
                    | ({256{follow_park}} & follow_hot);
      first_q <= (first_q & ~({256{alloc}} & alloc_hot) & ~({256{node_done}} & done_hot))
               | ({256{alloc && alloc_first}} & alloc_hot);
    end
  end

  // Keep the return port of every allocated tag
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 256; i++) begin
      if (alloc && alloc_hot[i]) port_q[i] <= alloc_port;
    end
  end

  // Keep a free tag ready; after an allocation the next one is ready a cycle later
  logic       next_free_found;
  logic [7:0] next_free_tag;

  vsch_find_first #(
    .WIDTH(256)
  ) u_free (
    .bits (free_q),
    .found(next_free_found),
    .index(next_free_tag)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_tag <= 8'd0;
    end else begin
      alloc_valid <= next_free_found & ~alloc;
      alloc_tag <= next_free_tag;
    end
  end

  // Pick tags of each parked map in turn from the last one taken, in two
  // registered steps: the lowest tag of each group of 16, then the group
  logic [255:0] map_bits [2];
  logic         map_take [2];
  logic         candidate_valid [2];
  logic [7:0]   candidate_tag [2];

  assign map_bits[0] = parked_q;
  assign map_bits[1] = parked_new_q;
  assign map_take[0] = replay_take;
  assign map_take[1] = renew_take;

  for (genvar m = 0; m < 2; m++) begin : g_map
    logic [7:0]  pointer_q;
    logic [15:0] pointer_group_q;
    logic [7:0]  pointer_next;
    logic [15:0] group_any;
    logic [3:0]  group_low [16];
    logic [15:0] own_group;
    logic        own_upper_found;
    logic [3:0]  own_upper_low;
    logic [15:0] group_any_q;
    logic [3:0]  group_low_q [16];
    logic        own_upper_found_q;
    logic [3:0]  own_upper_low_q;
    logic [3:0]  own_q;
    logic [15:0] later_groups;
    logic        later_found;
    logic [3:0]  later_group;
    logic        first_found;
    logic [3:0]  first_group;
    logic        valid_q;
    logic [7:0]  tag_q;

    for (genvar g = 0; g < 16; g++) begin : g_group
      vsch_find_first #(
        .WIDTH(16)
      ) u_low (
        .bits (map_bits[m][16*g +: 16]),
        .found(group_any[g]),
        .index(group_low[g])
      );
    end

    // Select the pointer's own group by a one-hot copy, to keep the pointer's fan-out low
    always_comb begin
      own_group = '0;
      for (int g = 0; g < 16; g++) begin
        own_group = own_group | ({16{pointer_group_q[g]}} & map_bits[m][16*g +: 16]);
      end
      for (int i = 0; i < 16; i++) begin
        own_group[i] = own_group[i] & (4'(i) >= pointer_q[3:0]);
      end
    end

    vsch_find_first #(
      .WIDTH(16)
    ) u_own_upper (
      .bits (own_group),
      .found(own_upper_found),
      .index(own_upper_low)
    );

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        group_any_q <= '0;
        own_upper_found_q <= 1'b0;
      end else begin
        group_any_q <= group_any;
        own_upper_found_q <= own_upper_found;
      end
    end

    always_ff @(posedge core_clk) begin
      group_low_q <= group_low;
      own_upper_low_q <= own_upper_low;
      own_q <= pointer_q[7:4];
    end

    // Own group upward, then later groups, then from the first group round
    always_comb begin
      for (int g = 0; g < 16; g++) begin
        later_groups[g] = group_any_q[g] & (4'(g) > own_q);
      end
    end

    vsch_find_first #(
      .WIDTH(16)
    ) u_later (
      .bits (later_groups),
      .found(later_found),
      .index(later_group)
    );

    vsch_find_first #(
      .WIDTH(16)
    ) u_first (
      .bits (group_any_q),
      .found(first_found),
      .index(first_group)
    );

    assign pointer_next = tag_q + 8'd1;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pointer_q <= 8'd0;
        pointer_group_q <= 16'd1;
        valid_q <= 1'b0;
        tag_q <= 8'd0;
      end else begin
        if (map_take[m]) begin
          pointer_q <= pointer_next;
          for (int g = 0; g < 16; g++) begin
            pointer_group_q[g] <= pointer_next[7:4] == 4'(g);
          end
        end
        valid_q <= first_found;
        if (own_upper_found_q) tag_q <= {own_q, own_upper_low_q};
        else if (later_found) tag_q <= {later_group, group_low_q[later_group]};
        else tag_q <= {first_group, group_low_q[first_group]};
      end
    end

    assign candidate_valid[m] = valid_q;
    assign candidate_tag[m] = tag_q;
  end

  assign replay_valid = candidate_valid[0];
  assign replay_tag = candidate_tag[0];
  assign renew_valid = candidate_valid[1];
  assign renew_tag = candidate_tag[1];

  // Report tags in use, retired ones aside, and parked tags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|(~free_q & ~retired_q)) | (|parked_q) | (|parked_new_q);
    end
  end

`ifndef SYNTHESIS
  // Check from the first reset on, since rst_n is random at power-up until the reset tree delivers one
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  a_alloc_free : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    alloc |-> alloc_valid && (free_q & alloc_hot) != '0);

  // A replay reads a tag that is still parked
  a_replay_parked : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    replay_take |-> replay_valid && parked_q[replay_tag]);

  a_renew_parked : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    renew_take |-> renew_valid && parked_new_q[renew_tag] && !parked_q[renew_tag]);

  a_issue_once : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    issue |-> (outstanding_q & issue_hot) == '0);

  // A node that ends its first node belongs to a tag in use
  a_done_in_use : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    node_done |-> (free_q & done_hot) == '0);
`endif

endmodule
