// Lookup band: ingress, steering, return and credit networks

module vsch_band (
  input  logic             core_clk,
  input  logic             cg_test,
  input  logic [7:0]       stop_rst_n,
  input  logic [7:0]       lk_req_valid,
  output logic [7:0]       lk_req_ready,
  input  logic [8*176-1:0] lk_req_data,
  output logic [7:0]       lk_res_valid,
  input  logic [7:0]       lk_res_ready,
  output logic [8*48-1:0]  lk_res_data,
  output logic [7:0]       prq_valid,
  output logic [8*173-1:0] prq_data,
  input  logic [15:0]      prq_ready,
  input  logic [7:0]       prs_valid,
  input  logic [8*55-1:0]  prs_data,
  output logic [63:0]      prs_credit,
  input  logic             enable,
  input  logic [8:0]       allowance,
  input  logic             desc_load_valid,
  input  logic [2:0]       desc_load_index,
  input  logic             desc_load_last,
  input  logic [61:0]      desc_load_data
);

  // Settings and descriptor load bus as seen at each stop
  logic         stop_enable [8];
  logic [8:0]   stop_allowance [8];
  logic         stop_load_valid [8];
  logic [2:0]   stop_load_index [8];
  logic [57:0]  stop_load_data [8];
  logic [57:0]  load_prepared;

  // Steering lanes: heads of the lane and arrival buffers at each stop,
  // and what each stop offers to its neighbours
  logic         steer_east_valid [8];
  logic [175:0] steer_east_data [8];
  logic         steer_east_pop [8];
  logic         steer_east_lane_ready [8];
  logic [2:0]   steer_east_arrival_valid [8];
  logic [172:0] steer_east_arrival_data [8][3];
  logic [2:0]   steer_east_arrival_older [8];
  logic [2:0]   steer_east_arrival_pop [8];
  logic         steer_east_arrival_ready [8];
  logic         steer_west_valid [8];
  logic [175:0] steer_west_data [8];
  logic         steer_west_pop [8];
  logic         steer_west_lane_ready [8];
  logic [2:0]   steer_west_arrival_valid [8];
  logic [172:0] steer_west_arrival_data [8][3];
  logic [2:0]   steer_west_arrival_older [8];
  logic [2:0]   steer_west_arrival_pop [8];
  logic         steer_west_arrival_ready [8];
  logic         steer_east_out_valid [8];
  logic         steer_east_out_here [8];
  logic [175:0] steer_east_out_data [8];
  logic         steer_west_out_valid [8];
  logic         steer_west_out_here [8];
  logic [175:0] steer_west_out_data [8];

  // Return lanes
  logic         return_east_valid [8];
  logic [54:0]  return_east_data [8];
  logic         return_east_pop [8];
  logic         return_east_lane_ready [8];
  logic         return_east_arrival_valid [8];
  logic [51:0]  return_east_arrival_data [8];
  logic         return_east_arrival_pop [8];
  logic         return_east_arrival_ready [8];
  logic         return_west_valid [8];
  logic [54:0]  return_west_data [8];
  logic         return_west_pop [8];
  logic         return_west_lane_ready [8];
  logic         return_west_arrival_valid [8];
  logic [51:0]  return_west_arrival_data [8];
  logic         return_west_arrival_pop [8];
  logic         return_west_arrival_ready [8];
  logic         return_east_out_valid [8];
  logic         return_east_out_here [8];
  logic [54:0]  return_east_out_data [8];
  logic         return_west_out_valid [8];
  logic         return_west_out_here [8];
  logic [54:0]  return_west_out_data [8];

  // Releases from the result buffers
  logic [7:0]   release_valid;
  logic [3:0]   release_vault [8];
  logic [23:0]  release_part;
  logic [7:0]   release_local;

`ifndef SYNTHESIS
  // Check from the end of the first reset of 16 cycles or more, which the
  // core reset's minimum length gives; at power-up the reset tree shifts
  // random levels for a few cycles
  int unsigned reset_cycles = 0;
  bit          reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (stop_rst_n[0] !== 1'b0)
      reset_cycles <= 0;
    else if (reset_cycles < 16)
      reset_cycles <= reset_cycles + 1;
    else
      reset_seen <= 1'b1;
  end

  // Check that a load ends at index 7 with consecutive beats, as the ingress
  // units switch sets when the beats stop
  a_load_last : assert property (@(posedge core_clk) disable iff (stop_rst_n[0] !== 1'b1 || !reset_seen)
    desc_load_valid |-> desc_load_last == (desc_load_index == 3'd7))
    else $error("descriptor load ends off index 7");

  a_load_consecutive : assert property (@(posedge core_clk) disable iff (stop_rst_n[0] !== 1'b1 || !reset_seen)
    desc_load_valid && !desc_load_last |=> desc_load_valid && desc_load_index == $past(desc_load_index) + 3'd1)
    else $error("descriptor load beats are not consecutive");
`endif

  // Fold each seed into its CRC term before the load bus enters the band
  vsch_desc_prepare u_desc_prepare (
    .desc          (desc_load_data),
    .desc_prepared (load_prepared)
  );

  for (genvar stop = 0; stop < 8; stop++) begin : g_stop
    logic         load_arriving;
    logic         ingress_valid;
    logic         ingress_ready;
    logic         ingress_ready_next;
    logic [175:0] ingress_data;
    logic [2:0]   local_valid;
    logic [175:0] local_data [3];
    logic [2:0]   local_older;
    logic [2:0]   local_pop;
    logic         result_head_valid;
    logic [54:0]  result_head_data;
    logic         result_head_pop;
    logic         result_second_valid;
    logic [54:0]  result_second_data;
    logic         result_second_pop;
    logic         port_valid;
    logic         port_ready;
    logic [51:0]  port_data;

    // Pass the settings on, one register per stop
    if (stop > 0) begin : g_config
      vsch_config_stage u_config (
        .core_clk       (core_clk),
        .rst_n          (stop_rst_n[stop]),
        .enable_in      (stop_enable[stop-1]),
        .allowance_in   (stop_allowance[stop-1]),
        .load_valid_in  (stop_load_valid[stop-1]),
        .load_index_in  (stop_load_index[stop-1]),
        .load_data_in   (stop_load_data[stop-1]),
        .enable_out     (stop_enable[stop]),
        .allowance_out  (stop_allowance[stop]),
        .load_valid_out (stop_load_valid[stop]),
        .load_index_out (stop_load_index[stop]),
        .load_data_out  (stop_load_data[stop])
      );

      assign load_arriving = stop_load_valid[stop-1];
    end else begin : g_config_head
      vsch_config_stage u_config (
        .core_clk       (core_clk),
        .rst_n          (stop_rst_n[stop]),
        .enable_in      (enable),
        .allowance_in   (allowance),
        .load_valid_in  (desc_load_valid),
        .load_index_in  (desc_load_index),
        .load_data_in   (load_prepared),
        .enable_out     (stop_enable[stop]),
        .allowance_out  (stop_allowance[stop]),
        .load_valid_out (stop_load_valid[stop]),
        .load_index_out (stop_load_index[stop]),
        .load_data_out  (stop_load_data[stop])
      );

      assign load_arriving = desc_load_valid;
    end

    // Lookup ingress of the port above this stop
    vsch_ingress u_ingress (
      .core_clk       (core_clk),
      .rst_n          (stop_rst_n[stop]),
      .cg_test        (cg_test),
      .port_index     (3'(stop)),
      .enable         (stop_enable[stop]),
      .allowance      (stop_allowance[stop]),
      .load_valid     (stop_load_valid[stop]),
      .load_index     (stop_load_index[stop]),
      .load_data      (stop_load_data[stop]),
      .load_arriving  (load_arriving),
      .req_valid      (lk_req_valid[stop]),
      .req_ready      (lk_req_ready[stop]),
      .req_data       (lk_req_data[stop*176 +: 176]),
      .out_valid      (ingress_valid),
      .out_ready      (ingress_ready),
      .out_ready_next (ingress_ready_next),
      .out_data       (ingress_data),
      .release_valid  (release_valid[stop]),
      .release_vault  (release_vault[stop])
    );

    // Keep three lookups at the stop, all visible, so that those for a
    // congested side or a busy vault do not hold up one going elsewhere
    vsch_local_buffer #(
      .WIDTH (176)
    ) u_local_buffer (
      .core_clk      (core_clk),
      .rst_n         (stop_rst_n[stop]),
      .cg_test       (cg_test),
      .in_valid      (ingress_valid),
      .in_ready      (ingress_ready),
      .in_ready_next (ingress_ready_next),
      .in_data       (ingress_data),
      .entry_valid   (local_valid),
      .entry_data    (local_data),
      .entry_older   (local_older),
      .entry_pop     (local_pop)
    );

    // Steering lane buffers arriving at this stop, which hold only
    // lookups that pass it, and arrival buffers for this stop's partition,
    // three entries all visible, so that a lookup for a busy vault does not
    // hold up one for the other vault
    if (stop > 0 && stop < 7) begin : g_steer_east
      vsch_lane_buffer #(
        .WIDTH (176)
      ) u_buffer (
        .core_clk      (core_clk),
        .rst_n         (stop_rst_n[stop]),
        .cg_test       (cg_test),
        .in_valid      (steer_east_out_valid[stop-1] & ~steer_east_out_here[stop-1]),
        .in_ready      (steer_east_lane_ready[stop]),
        .in_ready_next (),
        .in_data       (steer_east_out_data[stop-1]),
        .out_valid     (steer_east_valid[stop]),
        .out_pop       (steer_east_pop[stop]),
        .out_data      (steer_east_data[stop])
      );
    end else begin : g_steer_east_end
      assign steer_east_valid[stop]      = 1'b0;
      assign steer_east_data[stop]       = '0;
      assign steer_east_lane_ready[stop] = 1'b0;
    end

    if (stop > 0) begin : g_steer_east_arrival
      vsch_local_buffer #(
        .WIDTH (173)
      ) u_buffer (
        .core_clk      (core_clk),
        .rst_n         (stop_rst_n[stop]),
        .cg_test       (cg_test),
        .in_valid      (steer_east_out_valid[stop-1] & steer_east_out_here[stop-1]),
        .in_ready      (steer_east_arrival_ready[stop]),
        .in_ready_next (),
        .in_data       (steer_east_out_data[stop-1][172:0]),
        .entry_valid   (steer_east_arrival_valid[stop]),
        .entry_data    (steer_east_arrival_data[stop]),
        .entry_older   (steer_east_arrival_older[stop]),
        .entry_pop     (steer_east_arrival_pop[stop])
      );
    end else begin : g_steer_east_arrival_end
      assign steer_east_arrival_valid[stop] = '0;
      assign steer_east_arrival_data[stop]  = '{default: '0};
      assign steer_east_arrival_older[stop] = '0;
      assign steer_east_arrival_ready[stop] = 1'b0;
    end

    if (stop > 0 && stop < 7) begin : g_steer_west
      vsch_lane_buffer #(
        .WIDTH (176)
      ) u_buffer (
        .core_clk      (core_clk),
        .rst_n         (stop_rst_n[stop]),
        .cg_test       (cg_test),
        .in_valid      (steer_west_out_valid[stop+1] & ~steer_west_out_here[stop+1]),
        .in_ready      (steer_west_lane_ready[stop]),
        .in_ready_next (),
        .in_data       (steer_west_out_data[stop+1]),
        .out_valid     (steer_west_valid[stop]),
        .out_pop       (steer_west_pop[stop]),
        .out_data      (steer_west_data[stop])
      );
    end else begin : g_steer_west_end
      assign steer_west_valid[stop]      = 1'b0;
      assign steer_west_data[stop]       = '0;
      assign steer_west_lane_ready[stop] = 1'b0;
    end

    if (stop < 7) begin : g_steer_west_arrival
      vsch_local_buffer #(
        .WIDTH (173)
      ) u_buffer (
        .core_clk      (core_clk),
        .rst_n         (stop_rst_n[stop]),
        .cg_test       (cg_test),
        .in_valid      (steer_west_out_valid[stop+1] & steer_west_out_here[stop+1]),
        .in_ready      (steer_west_arrival_ready[stop]),
        .in_ready_next (),
        .in_data       (steer_west_out_data[stop+1][172:0]),
        .entry_valid   (steer_west_arrival_valid[stop]),
        .entry_data    (steer_west_arrival_data[stop]),
        .entry_older   (steer_west_arrival_older[stop]),
        .entry_pop     (steer_west_arrival_pop[stop])
      );
    end else begin : g_steer_west_arrival_end
      assign steer_west_arrival_valid[stop] = '0;
      assign steer_west_arrival_data[stop]  = '{default: '0};
      assign steer_west_arrival_older[stop] = '0;
      assign steer_west_arrival_ready[stop] = 1'b0;
    end

    // Steering stop above partition stop
    vsch_steer_stop u_steer (
      .core_clk               (core_clk),
      .rst_n                  (stop_rst_n[stop]),
      .cg_test                (cg_test),
      .stop_index             (3'(stop)),
      .east_valid             (steer_east_valid[stop]),
      .east_data              (steer_east_data[stop]),
      .east_pop               (steer_east_pop[stop]),
      .west_valid             (steer_west_valid[stop]),
      .west_data              (steer_west_data[stop]),
      .west_pop               (steer_west_pop[stop]),
      .east_arrival_valid     (steer_east_arrival_valid[stop]),
      .east_arrival_data      (steer_east_arrival_data[stop]),
      .east_arrival_older     (steer_east_arrival_older[stop]),
      .east_arrival_pop       (steer_east_arrival_pop[stop]),
      .west_arrival_valid     (steer_west_arrival_valid[stop]),
      .west_arrival_data      (steer_west_arrival_data[stop]),
      .west_arrival_older     (steer_west_arrival_older[stop]),
      .west_arrival_pop       (steer_west_arrival_pop[stop]),
      .local_valid            (local_valid),
      .local_data             (local_data),
      .local_older            (local_older),
      .local_pop              (local_pop),
      .east_out_valid         (steer_east_out_valid[stop]),
      .east_out_here          (steer_east_out_here[stop]),
      .east_out_data          (steer_east_out_data[stop]),
      .east_out_lane_ready    ((stop < 7) ? steer_east_lane_ready[(stop + 1) % 8] : 1'b0),
      .east_out_arrival_ready ((stop < 7) ? steer_east_arrival_ready[(stop + 1) % 8] : 1'b0),
      .west_out_valid         (steer_west_out_valid[stop]),
      .west_out_here          (steer_west_out_here[stop]),
      .west_out_data          (steer_west_out_data[stop]),
      .west_out_lane_ready    ((stop > 0) ? steer_west_lane_ready[(stop + 7) % 8] : 1'b0),
      .west_out_arrival_ready ((stop > 0) ? steer_west_arrival_ready[(stop + 7) % 8] : 1'b0),
      .prq_valid              (prq_valid[stop]),
      .prq_data               (prq_data[stop*173 +: 173]),
      .prq_ready              (prq_ready[stop*2 +: 2])
    );

    // Results from the partition below
    vsch_result_queue u_result_queue (
      .core_clk  (core_clk),
      .rst_n     (stop_rst_n[stop]),
      .cg_test   (cg_test),
      .in_valid  (prs_valid[stop]),
      .in_data   (prs_data[stop*55 +: 55]),
      .out_head_valid   (result_head_valid),
      .out_head_data    (result_head_data),
      .out_head_pop     (result_head_pop),
      .out_second_valid (result_second_valid),
      .out_second_data  (result_second_data),
      .out_second_pop   (result_second_pop)
    );

    // Return lane buffers arriving at this stop, which hold only
    // results that pass it, and arrival buffers for this stop's port
    if (stop > 0 && stop < 7) begin : g_return_east
      vsch_lane_buffer #(
        .WIDTH (55)
      ) u_buffer (
        .core_clk      (core_clk),
        .rst_n         (stop_rst_n[stop]),
        .cg_test       (cg_test),
        .in_valid      (return_east_out_valid[stop-1] & ~return_east_out_here[stop-1]),
        .in_ready      (return_east_lane_ready[stop]),
        .in_ready_next (),
        .in_data       (return_east_out_data[stop-1]),
        .out_valid     (return_east_valid[stop]),
        .out_pop       (return_east_pop[stop]),
        .out_data      (return_east_data[stop])
      );
    end else begin : g_return_east_end
      assign return_east_valid[stop]      = 1'b0;
      assign return_east_data[stop]       = '0;
      assign return_east_lane_ready[stop] = 1'b0;
    end

    if (stop > 0) begin : g_return_east_arrival
      vsch_lane_buffer #(
        .WIDTH (52)
      ) u_buffer (
        .core_clk      (core_clk),
        .rst_n         (stop_rst_n[stop]),
        .cg_test       (cg_test),
        .in_valid      (return_east_out_valid[stop-1] & return_east_out_here[stop-1]),
        .in_ready      (return_east_arrival_ready[stop]),
        .in_ready_next (),
        .in_data       ({return_east_out_data[stop-1][54:51], return_east_out_data[stop-1][47:0]}),
        .out_valid     (return_east_arrival_valid[stop]),
        .out_pop       (return_east_arrival_pop[stop]),
        .out_data      (return_east_arrival_data[stop])
      );
    end else begin : g_return_east_arrival_end
      assign return_east_arrival_valid[stop] = 1'b0;
      assign return_east_arrival_data[stop]  = '0;
      assign return_east_arrival_ready[stop] = 1'b0;
    end

    if (stop > 0 && stop < 7) begin : g_return_west
      vsch_lane_buffer #(
        .WIDTH (55)
      ) u_buffer (
        .core_clk      (core_clk),
        .rst_n         (stop_rst_n[stop]),
        .cg_test       (cg_test),
        .in_valid      (return_west_out_valid[stop+1] & ~return_west_out_here[stop+1]),
        .in_ready      (return_west_lane_ready[stop]),
        .in_ready_next (),
        .in_data       (return_west_out_data[stop+1]),
        .out_valid     (return_west_valid[stop]),
        .out_pop       (return_west_pop[stop]),
        .out_data      (return_west_data[stop])
      );
    end else begin : g_return_west_end
      assign return_west_valid[stop]      = 1'b0;
      assign return_west_data[stop]       = '0;
      assign return_west_lane_ready[stop] = 1'b0;
    end

    if (stop < 7) begin : g_return_west_arrival
      vsch_lane_buffer #(
        .WIDTH (52)
      ) u_buffer (
        .core_clk      (core_clk),
        .rst_n         (stop_rst_n[stop]),
        .cg_test       (cg_test),
        .in_valid      (return_west_out_valid[stop+1] & return_west_out_here[stop+1]),
        .in_ready      (return_west_arrival_ready[stop]),
        .in_ready_next (),
        .in_data       ({return_west_out_data[stop+1][54:51], return_west_out_data[stop+1][47:0]}),
        .out_valid     (return_west_arrival_valid[stop]),
        .out_pop       (return_west_arrival_pop[stop]),
        .out_data      (return_west_arrival_data[stop])
      );
    end else begin : g_return_west_arrival_end
      assign return_west_arrival_valid[stop] = 1'b0;
      assign return_west_arrival_data[stop]  = '0;
      assign return_west_arrival_ready[stop] = 1'b0;
    end

    // Return stop above partition stop
    vsch_return_stop u_return (
      .core_clk               (core_clk),
      .rst_n                  (stop_rst_n[stop]),
      .stop_index             (3'(stop)),
      .east_valid             (return_east_valid[stop]),
      .east_data              (return_east_data[stop]),
      .east_pop               (return_east_pop[stop]),
      .west_valid             (return_west_valid[stop]),
      .west_data              (return_west_data[stop]),
      .west_pop               (return_west_pop[stop]),
      .east_arrival_valid     (return_east_arrival_valid[stop]),
      .east_arrival_data      (return_east_arrival_data[stop]),
      .east_arrival_pop       (return_east_arrival_pop[stop]),
      .west_arrival_valid     (return_west_arrival_valid[stop]),
      .west_arrival_data      (return_west_arrival_data[stop]),
      .west_arrival_pop       (return_west_arrival_pop[stop]),
      .local_head_valid       (result_head_valid),
      .local_head_data        (result_head_data),
      .local_head_pop         (result_head_pop),
      .local_second_valid     (result_second_valid),
      .local_second_data      (result_second_data),
      .local_second_pop       (result_second_pop),
      .east_out_valid         (return_east_out_valid[stop]),
      .east_out_here          (return_east_out_here[stop]),
      .east_out_data          (return_east_out_data[stop]),
      .east_out_lane_ready    ((stop < 7) ? return_east_lane_ready[(stop + 1) % 8] : 1'b0),
      .east_out_arrival_ready ((stop < 7) ? return_east_arrival_ready[(stop + 1) % 8] : 1'b0),
      .west_out_valid         (return_west_out_valid[stop]),
      .west_out_here          (return_west_out_here[stop]),
      .west_out_data          (return_west_out_data[stop]),
      .west_out_lane_ready    ((stop > 0) ? return_west_lane_ready[(stop + 7) % 8] : 1'b0),
      .west_out_arrival_ready ((stop > 0) ? return_west_arrival_ready[(stop + 7) % 8] : 1'b0),
      .port_valid             (port_valid),
      .port_data              (port_data),
      .port_ready             (port_ready)
    );

    // Result buffer of the port above this stop
    vsch_result_buffer u_result_buffer (
      .core_clk      (core_clk),
      .rst_n         (stop_rst_n[stop]),
      .cg_test       (cg_test),
      .stop_index    (3'(stop)),
      .in_valid      (port_valid),
      .in_ready      (port_ready),
      .in_data       (port_data),
      .res_valid     (lk_res_valid[stop]),
      .res_ready     (lk_res_ready[stop]),
      .res_data      (lk_res_data[stop*48 +: 48]),
      .release_valid (release_valid[stop]),
      .release_vault (release_vault[stop]),
      .release_local (release_local[stop])
    );

    assign release_part[stop*3 +: 3] = release_vault[stop][3:1];
  end

  // Result credits back to the partitions
  vsch_credit_return u_credit_return (
    .core_clk      (core_clk),
    .stop_rst_n    (stop_rst_n),
    .release_valid (release_valid),
    .release_part  (release_part),
    .release_local (release_local),
    .prs_credit    (prs_credit)
  );

endmodule
