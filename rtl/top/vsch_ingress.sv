// Lookup ingress

module vsch_ingress (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic [2:0]   port_index,
  input  logic         enable,
  input  logic [8:0]   allowance,
  input  logic         load_valid,
  input  logic [2:0]   load_index,
  input  logic [57:0]  load_data,
  input  logic         load_arriving,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [175:0] req_data,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         out_ready_next,
  output logic [175:0] out_data,
  input  logic         release_valid,
  input  logic [3:0]   release_vault
);

  import vsch_crc_pkg::*;

  logic         request_valid;
  logic [127:0] request_key;
  logic [23:0]  request_root;
  logic [2:0]   request_type;
  logic [15:0]  request_id;
  logic         request_load;
  logic         request_clock;

  logic [57:0]  active [8];
  logic         select_open;
  logic [57:0]  descriptor;
  logic [27:0]  crc;
  logic [27:0]  bucket_mask;
  logic [27:0]  bucket;
  logic [3:0]   new_vault;
  logic [23:0]  new_offset;
  logic [23:0]  new_base;

  logic         lookup_valid;
  logic         lookup_kind;
  logic [15:0]  lookup_id;
  logic [127:0] lookup_key;
  logic [23:0]  lookup_base;
  logic [23:0]  lookup_offset;
  logic [3:0]   lookup_vault;
  logic         lookup_load;
  logic         lookup_blocked;
  logic         lookup_fire;
  logic         lookup_clock;
  logic [23:0]  node;

  logic [8:0]   count [16];
  logic [8:0]   count_next [16];
  logic [8:0]   count_up [16];
  logic [8:0]   count_down [16];
  logic [15:0]  at_limit;
  logic [15:0]  at_limit_next;
  logic [15:0]  near_limit;
  logic [15:0]  over_limit;
  logic [9:0]   limit_low;
  logic [9:0]   limit_mid;
  logic [9:0]   limit_high;

  logic         request_valid_next;
  logic         lookup_valid_next;
  logic [3:0]   vault_next;

  // Own copy of the active descriptor set, one beat of the load bus each.
  // The eight beats come in consecutive cycles and no lookup takes a
  // descriptor while they pass, so the set changes as a whole.
  for (genvar index = 0; index < 8; index++) begin : g_active
    logic        active_clock;
    logic [57:0] entry;

    vsch_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((load_valid && load_index == 3'(index)) || !rst_n),
      .test_enable (cg_test),
      .gclk        (active_clock)
    );

    always_ff @(posedge active_clock) begin
      if (!rst_n) begin
        entry <= DESC_RESET_PREPARED;
      end else begin
        entry <= load_data;
      end
    end

    assign active[index] = entry;
  end

  assign select_open = ~load_valid;

  // Request register at the port
  assign request_load = req_valid & req_ready;

  vsch_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (request_load),
    .test_enable (cg_test),
    .gclk        (request_clock)
  );

  // Keep type[2:0] alone, since the upper type bits are ignored
  always_ff @(posedge request_clock) begin
    request_key  <= req_data[175:48];
    request_root <= req_data[47:24];
    request_type <= req_data[18:16];
    request_id   <= req_data[15:0];
  end

  // Select the descriptor and hash the key
  // The node keeps 24 bits of bucket >> 4, so bits 31:28 never matter
  assign descriptor  = active[request_type];
  for (genvar crc_bit = 0; crc_bit < 28; crc_bit++) begin : g_crc
    assign crc[crc_bit] = ^(request_key & CRC_MATRIX[crc_bit][127:0]) ^ descriptor[crc_bit];
  end
  assign bucket_mask = ~(28'hFFF_FFFF << descriptor[32:28]);
  assign bucket      = crc & bucket_mask;

  // Form the destination vault and the two terms of the first node
  assign new_vault  = descriptor[57] ? request_key[115:112] : bucket[3:0];
  assign new_offset = descriptor[57] ? {12'd0, request_key[127:116]} : bucket[27:4];
  assign new_base   = descriptor[57] ? request_root : descriptor[56:33];

  // Ingress register, which takes the descriptor in force as the lookup enters
  assign lookup_fire = lookup_valid & out_ready & ~lookup_blocked;
  assign lookup_load = request_valid & select_open & (~lookup_valid | lookup_fire);

  vsch_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (lookup_load),
    .test_enable (cg_test),
    .gclk        (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_kind   <= descriptor[57];
    lookup_id     <= request_id;
    lookup_key    <= request_key;
    lookup_base   <= new_base;
    lookup_offset <= new_offset;
    lookup_vault  <= new_vault;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      lookup_valid  <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      lookup_valid  <= lookup_valid_next;
    end
  end

  // Hand the lookup to the stop
  assign node      = lookup_base + lookup_offset;
  assign out_valid = lookup_valid & ~lookup_blocked;
  assign out_data  = {lookup_vault, lookup_kind, port_index, lookup_id, node, lookup_key};

  // Count lookups in flight per vault. The count, its neighbours and the
  // limit tests one step either side of the allowance all come from the
  // count register, so a lookup leaving only chooses among them.
  always_ff @(posedge core_clk) begin
    limit_low  <= {1'b0, allowance} - 10'd1;
    limit_mid  <= {1'b0, allowance};
    limit_high <= {1'b0, allowance} + 10'd1;
  end

  always_comb begin
    for (int vault = 0; vault < 16; vault++) begin
      at_limit[vault]   = ({1'b0, count[vault]} >= limit_mid);
      near_limit[vault] = ({1'b0, count[vault]} >= limit_low) || (limit_mid == 10'd0);
      over_limit[vault] = ({1'b0, count[vault]} >= limit_high);
      count_up[vault]   = count[vault] + 9'd1;
      count_down[vault] = count[vault] - 9'd1;
    end
  end

  always_comb begin
    for (int vault = 0; vault < 16; vault++) begin
      logic up;
      logic down;
      up   = lookup_fire && lookup_vault == 4'(vault);
      down = release_valid && release_vault == 4'(vault);
      if (up && !down) begin
        count_next[vault]    = count_up[vault];
        at_limit_next[vault] = near_limit[vault];
      end else if (down && !up) begin
        count_next[vault]    = count_down[vault];
        at_limit_next[vault] = over_limit[vault];
      end else begin
        count_next[vault]    = count[vault];
        at_limit_next[vault] = at_limit[vault];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int vault = 0; vault < 16; vault++) begin
        count[vault] <= '0;
      end
    end else begin
      for (int vault = 0; vault < 16; vault++) begin
        count[vault] <= count_next[vault];
      end
    end
  end

  // Predict next cycle's state, so that ready can leave a register.
  // Ready stays low while the ingress register waits on its allowance,
  // while both registers are full and the stop will not take a lookup, and
  // while the descriptor set is being loaded.
  assign request_valid_next = request_load | (request_valid & ~lookup_load);
  assign lookup_valid_next  = lookup_load | (lookup_valid & ~lookup_fire);
  assign vault_next         = lookup_load ? new_vault : lookup_vault;

  // Hold the ingress register's limit test in a register too, so a lookup
  // leaves it straight from flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_blocked <= 1'b0;
    end else begin
      lookup_blocked <= at_limit_next[vault_next];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= enable
                 & ~load_arriving
                 & ~(lookup_valid_next & at_limit_next[vault_next])
                 & ~(request_valid_next & lookup_valid_next & ~out_ready_next);
    end
  end

endmodule
