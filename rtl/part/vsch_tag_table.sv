// Tag state maps

module vsch_tag_table (
  input  logic       core_clk,
  input  logic       rst_n,

  // Allocation
  input  logic       alloc,
  output logic       alloc_valid,
  output logic [7:0] alloc_tag,

  // Issue marks the tag outstanding
  input  logic       issue,
  input  logic [7:0] issue_tag,

  // Capture stage, one flit
  input  logic [7:0] rsp_tag,
  input  logic       rsp_first,
  input  logic       rsp_late,
  input  logic       rsp_release,
  output logic       rsp_outstanding,
  output logic       rsp_retired,
  output logic       rsp_parked,

  // Order break of the held first flit
  input  logic       order_break,
  input  logic [7:0] break_tag,

  // Result offer
  input  logic [7:0] result_tag,
  input  logic       result_release,
  input  logic       result_park,
  input  logic       result_unpark,
  output logic       result_retired,

  // Follow-on park and replay
  input  logic [7:0] follow_tag,
  input  logic       follow_park,
  input  logic       follow_unpark,

  // Replay candidate
  input  logic       replay_take,
  output logic       replay_valid,
  output logic [7:0] replay_tag,

  output logic       busy
);

  logic [255:0] free_q;
  logic [255:0] outstanding_q;
  logic [255:0] retired_q;
  logic [255:0] parked_q;

  logic [255:0] alloc_hot;
  logic [255:0] issue_hot;
  logic [255:0] rsp_hot;
  logic [255:0] break_hot;
  logic [255:0] result_hot;
  logic [255:0] follow_hot;

  // Decode the tags
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      alloc_hot[i] = alloc_tag == 8'(i);
      issue_hot[i] = issue_tag == 8'(i);
      rsp_hot[i] = rsp_tag == 8'(i);
      break_hot[i] = break_tag == 8'(i);
      result_hot[i] = result_tag == 8'(i);
      follow_hot[i] = follow_tag == 8'(i);
    end
  end

  // Look up the flit and result tags
  assign rsp_outstanding = |(outstanding_q & rsp_hot);
  assign rsp_retired = |(retired_q & rsp_hot);
  assign rsp_parked = |(parked_q & rsp_hot);
  assign result_retired = |(retired_q & result_hot);

  // Update the maps
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_q <= '1;
      outstanding_q <= '0;
      retired_q <= '0;
      parked_q <= '0;
    end else begin
      free_q <= (free_q & ~({256{alloc}} & alloc_hot))
              | ({256{rsp_release}} & rsp_hot)
              | ({256{result_release}} & result_hot);
      outstanding_q <= (outstanding_q & ~({256{rsp_first}} & rsp_hot))
                     | ({256{issue}} & issue_hot);
      retired_q <= (retired_q & ~({256{rsp_late}} & rsp_hot))
                 | ({256{order_break}} & break_hot);
      parked_q <= (parked_q & ~({256{result_unpark}} & result_hot)
                            & ~({256{follow_unpark}} & follow_hot))
                | ({256{order_break}} & break_hot)
                | ({256{result_park}} & result_hot)
                | ({256{follow_park}} & follow_hot);
    end
  end

  // Keep a free tag ready, never the one being taken
  logic       next_free_found;
  logic [7:0] next_free_tag;

  vsch_find_first #(
    .WIDTH(256)
  ) u_free (
    .bits (free_q & ~({256{alloc_valid}} & alloc_hot)),
    .found(next_free_found),
    .index(next_free_tag)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_tag <= 8'd0;
    end else if (alloc || !alloc_valid) begin
      alloc_valid <= next_free_found;
      alloc_tag <= next_free_tag;
    end
  end

  // Pick parked tags in turn from the last one taken
  logic [7:0]   replay_pointer_q;
  logic [255:0] above_pointer;
  logic         upper_found;
  logic [7:0]   upper_tag;
  logic         any_found;
  logic [7:0]   any_tag;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      above_pointer[i] = 8'(i) >= replay_pointer_q;
    end
  end

  vsch_find_first #(
    .WIDTH(256)
  ) u_replay_upper (
    .bits (parked_q & above_pointer),
    .found(upper_found),
    .index(upper_tag)
  );

  vsch_find_first #(
    .WIDTH(256)
  ) u_replay_any (
    .bits (parked_q),
    .found(any_found),
    .index(any_tag)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      replay_pointer_q <= 8'd0;
      replay_valid <= 1'b0;
      replay_tag <= 8'd0;
    end else begin
      if (replay_take) replay_pointer_q <= replay_tag + 8'd1;
      replay_valid <= any_found;
      replay_tag <= upper_found ? upper_tag : any_tag;
    end
  end

  // Report tags in use, retired ones aside, and parked tags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|(~free_q & ~retired_q)) | (|parked_q);
    end
  end

  a_alloc_free : assert property (@(posedge core_clk) disable iff (!rst_n)
    alloc |-> alloc_valid && (free_q & alloc_hot) != '0);

  a_issue_once : assert property (@(posedge core_clk) disable iff (!rst_n)
    issue |-> (outstanding_q & issue_hot) == '0);

endmodule
