// Lookup port driver and result monitor

`timescale 1ns / 1ps

module tb_vsch_port
  import tb_vsch_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [175:0] req_data,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [47:0]  res_data
);

  int        stream;
  longint    now;
  Lookup     current;
  bit [175:0] next_data;

  // result hold check
  bit        held;
  bit [47:0] held_data;
  int        held_epoch;

  initial begin
    stream = 32 + PORT;
    now = 0;
    req_valid = 0;
    req_data = 0;
    res_ready = 1;
  end

  // Expected outcomes, taken when the request transfers
  function automatic void settle(Lookup lk);
    int vault;
    int accesses;
    reference(active[lk.kind[2:0]], lk.key, lk.root, 1, stream, lk.status[0], lk.value[0], lk.vault, lk.accesses);
    lk.vault_of[0] = lk.vault;
    lk.choices = 1;
    lk.allowed = 1;
    if (switch_phase == 1 && previous[lk.kind[2:0]] != active[lk.kind[2:0]]) begin
      reference(previous[lk.kind[2:0]], lk.key, lk.root, 1, stream, lk.status[1], lk.value[1], vault, accesses);
      lk.vault_of[1] = vault;
      lk.choices = 2;
      lk.allowed = 3;
    end
  endfunction

  function automatic void take_result(bit [47:0] data);
    bit [15:0] id;
    bit [1:0]  status;
    bit [29:0] value;
    Lookup     lk;
    Lookup     prior;
    bit        alone;
    id = data[47:32];
    status = data[31:30];
    value = data[29:0];
    port_results[PORT]++;
    port_last_result[PORT] = now;
    if (!expected[PORT].exists(int'(id))) begin
      fail($sformatf("port %0d: result for id %04h that no lookup in flight has (status %0d value %08h)",
                     PORT, id, status, value));
      return;
    end
    // With two lookups of one id in flight, the result may be the other one's, so neither of them
    // counts for the result credits
    lk = expected[PORT][int'(id)];
    alone = lk.next == null && !lk.shared_id;
    for (Lookup other = lk; other != null && lk.next != null; other = other.next)
      other.shared_id = 1;
    prior = null;
    while (lk != null && !lk.fits(status, value)) begin
      prior = lk;
      lk = lk.next;
    end
    if (lk == null) begin
      lk = expected[PORT][int'(id)];
      prior = null;
      fail($sformatf("port %0d: wrong result (status %0d value %08h) for %s", PORT, status, value, lk.text()));
    end
    begin
      int matched [$];
      for (int c = 0; c < lk.choices; c++)
        if (lk.allowed[c] && lk.status[c] == status && lk.value[c] == value)
          matched.push_back(lk.vault_of[c] / 2);
      if (matched.size() == 2 && matched[0] != matched[1])
        ambiguous_results++;
      else if (matched.size() > 0) begin
        partition_results[matched[0]]++;
        if (alone)
          check_result_credit(PORT, matched[0], now);
      end
    end
    if (prior == null) begin
      if (lk.next == null)
        expected[PORT].delete(int'(id));
      else
        expected[PORT][int'(id)] = lk.next;
    end else
      prior.next = lk.next;
    port_in_flight[PORT]--;
    port_in_flight_vault[PORT][lk.vault]--;
  endfunction

  always @(posedge clk) begin
    now++;

    // result side, once the reset has reached the ports
    if (!outputs_known)
      held = 0;
    if (held && held_epoch == reset_count) begin
      if (res_valid !== 1'b1)
        fail($sformatf("port %0d: result valid dropped prior the transfer", PORT));
      else if (res_data !== held_data)
        fail($sformatf("port %0d: result data changed prior the transfer (%012h to %012h)", PORT, held_data, res_data));
    end
    held = 0;
    if (outputs_known && res_valid === 1'b1 && res_ready) begin
      take_result(res_data);
      if (port_stall[PORT] && port_release[PORT] > 0)
        port_release[PORT]--;
    end else if (outputs_known && res_valid === 1'b1) begin
      held = 1;
      held_data = res_data;
      held_epoch = reset_count;
    end

    // request side
    if (req_valid && req_ready === 1'b1 && outputs_known) begin
      if (!accept_allowed)
        fail($sformatf("port %0d: request taken while the core is in reset or disabled", PORT));
      current.accepted_at = now;
      settle(current);
      if (wait_tracking) begin
        int        vault;
        bit [23:0] node;
        first_node(active[current.kind[2:0]], current.key, current.root, vault, node);
        first_waiting[vault][node].push_back(core_cycle);
      end
      if (expected[PORT].exists(int'(current.id)))
        current.next = expected[PORT][int'(current.id)];
      else
        current.next = null;
      expected[PORT][int'(current.id)] = current;
      port_in_flight[PORT]++;
      port_in_flight_vault[PORT][current.vault]++;
      port_accepted[PORT]++;
      recent[PORT].push_back(current);
      if (recent[PORT].size() > 2)
        void'(recent[PORT].pop_front());
      current = null;
    end
    if (current == null) begin
      if (port_queue[PORT].size() > 0)
        current = port_queue[PORT].pop_front();
      else if (port_generating[PORT] && chance(stream, port_rate_pct[PORT]))
        current = generate_lookup(PORT);
    end
    port_presenting[PORT] = current != null;
    req_valid <= current != null;
    next_data = '0;
    if (current != null)
      next_data = {current.key, current.root, current.kind, current.id};
    req_data <= next_data;
    res_ready <= (!port_stall[PORT] || port_release[PORT] > 0) && (port_ready_pct[PORT] >= 100 || chance(stream, port_ready_pct[PORT]));
  end

endmodule
