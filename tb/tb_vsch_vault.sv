// Vault link model

`timescale 1ns / 1ps

module tb_vsch_vault
  import tb_vsch_pkg::*;
#(
  parameter int VAULT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_en,
  input  logic         req_valid,
  input  logic [23:0]  req_node,
  input  logic [7:0]   req_tag,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic         rsp_last,
  output logic [7:0]   rsp_tag,
  output logic [127:0] rsp_data,
  output logic         rsp_err
);

  localparam int WHEEL = 512;

  typedef struct {
    bit [23:0] node;
    bit [7:0]  tag;
    int        kind;
    longint    since;
  } access_t;

  typedef struct {
    bit         valid;
    bit         last;
    bit [7:0]   tag;
    bit [127:0] data;
    bit         err;
    int         frees;
    bit [23:0]  node;
  } flit_t;

  // access kinds
  localparam int NODE = 0;
  localparam int RESEND = 1;
  localparam int LONE_SECOND = 2;
  localparam int STALE_PAIR = 3;

  int        stream;
  longint    now;
  access_t   waiting [$];
  access_t   wheel [WHEEL][$];
  access_t   ready [$];
  flit_t     out [$];
  bit        outstanding [256];
  longint    requested_at [256];
  bit [23:0] node_of [256];
  longint    bank_issue [16];
  bit        bank_seen [16];
  longint    bank_free [16];
  int        credits_owed;
  int        credits_held;
  bit        credit_drive;
  longint    paced_at;
  bit [127:0] data_sent;
  int        free_pending [$];
  int        burst_sent;

  assign req_credit = credit_drive && link_en && rst_n;

  initial begin
    stream = 16 + VAULT;
    now = 0;
    clear();
  end

  // Forget everything, as the link controller does in reset
  function automatic void clear();
    waiting.delete();
    for (int i = 0; i < WHEEL; i++)
      wheel[i].delete();
    ready.delete();
    out.delete();
    free_pending.delete();
    for (int t = 0; t < 256; t++) begin
      outstanding[t] = 0;
      requested_at[t] = -1000;
    end
    for (int b = 0; b < 16; b++) begin
      bank_seen[b] = 0;
      bank_free[b] = 0;
    end
    credits_owed = 32;
    credits_held = 0;
    credit_drive = 0;
    paced_at = 0;
  endfunction

  function automatic void node_flits(access_t a, output bit [127:0] flit0, output bit [127:0] flit1);
    bit [255:0] data;
    data = node_read(VAULT, a.node);
    flit0 = data[127:0];
    flit1 = data[255:128];
  endfunction

  function automatic void push_flit(bit valid, bit last, bit [7:0] tag, bit [127:0] data, bit err, int frees, bit [23:0] node);
    flit_t f;
    f.valid = valid;
    f.last = last;
    f.tag = tag;
    f.data = data;
    f.err = err;
    f.frees = frees;
    f.node = node;
    out.push_back(f);
  endfunction

  function automatic void push_idle();
    push_flit(0, 0, 0, 0, 0, -1, 0);
  endfunction

  function automatic void push_pair(access_t a, bit err0, bit err1);
    bit [127:0] flit0;
    bit [127:0] flit1;
    node_flits(a, flit0, flit1);
    push_flit(1, 0, a.tag, flit0, err0, -1, a.node);
    push_flit(1, 1, a.tag, flit1, err1, a.tag, a.node);
  endfunction

  function automatic void requeue(access_t a, int kind);
    a.kind = kind;
    wheel[(now + rnd_range(stream, 8, 20)) % WHEEL].push_back(a);
  endfunction

  function automatic int find_plain(int skip);
    for (int i = 0; i < ready.size(); i++)
      if (i != skip && (ready[i].kind == RESEND ||
                        (ready[i].kind == NODE && inject_of(VAULT, ready[i].node) == INJECT_NONE)))
        return i;
    return -1;
  endfunction

  // Choose the next node for the response link and lay out its flits
  function automatic void plan_output();
    int      pick;
    int      partner;
    access_t a;
    access_t b;
    inject_t kind;
    bit [127:0] flit0;
    bit [127:0] flit1;
    if (ready.size() == 0) begin
      burst_sent = 0;
      return;
    end
    // idle after a burst of nodes where the bench asks for it
    if (link_burst[VAULT] > 0 && burst_sent >= link_burst[VAULT]) begin
      burst_sent = 0;
      push_idle();
      return;
    end
    burst_sent++;
    if (link_idle_pct > 0 && chance(stream, link_idle_pct)) begin
      push_idle();
      return;
    end
    pick = random_pick ? int'(rnd(stream) % 32'(ready.size() < 4 ? ready.size() : 4)) : 0;
    if (newest_first)
      pick = ready.size() - 1;
    a = ready[pick];
    kind = a.kind == NODE ? inject_of(VAULT, a.node) : INJECT_NONE;

    // an interleaved node waits for a partner of the same kind
    if (kind == INJECT_INTERLEAVE) begin
      partner = -1;
      for (int i = 0; i < ready.size(); i++)
        if (i != pick && ready[i].kind == NODE && inject_of(VAULT, ready[i].node) == INJECT_INTERLEAVE)
          partner = i;
      if (partner < 0) begin
        if (now - a.since > 400) begin
          fail($sformatf("vault %0d: no partner for the interleaved node %06h", VAULT, a.node));
          ready[pick].kind = RESEND;
        end
        pick = find_plain(-1);
        if (pick < 0)
          return;
        a = ready[pick];
        kind = INJECT_NONE;
      end else begin
        b = ready[partner];
        if (partner > pick) begin
          ready.delete(partner);
          ready.delete(pick);
        end else begin
          ready.delete(pick);
          ready.delete(partner);
        end
        begin
          bit [127:0] b0;
          bit [127:0] b1;
          node_flits(a, flit0, flit1);
          node_flits(b, b0, b1);
          push_flit(1, 0, a.tag, flit0, 0, -1, a.node);
          push_flit(1, 0, b.tag, b0, 0, -1, b.node);
          push_flit(1, 1, a.tag, flit1, 0, a.tag, a.node);
          push_flit(1, 1, b.tag, b1, 0, b.tag, b.node);
          push_idle();
        end
        expect_order[VAULT] += 2;
        return;
      end
    end
    ready.delete(pick);

    case (a.kind)
      LONE_SECOND: begin
        node_flits(a, flit0, flit1);
        push_flit(1, 1, a.tag, flit1, 0, a.tag, a.node);
        push_idle();
        return;
      end
      STALE_PAIR: begin
        node_flits(a, flit0, flit1);
        push_flit(1, 0, a.tag, flit0, 0, -1, a.node);
        push_flit(1, 1, a.tag, flit1, 0, -1, a.node);
        push_idle();
        return;
      end
      default: ;
    endcase

    case (kind)
      INJECT_DUP_FIRST: begin
        push_pair(a, 0, 0);
        node_flits(a, flit0, flit1);
        push_flit(1, 0, a.tag, flit0, 0, -1, a.node);
        push_idle();
        expect_stray[VAULT]++;
      end
      INJECT_DUP_SECOND: begin
        push_pair(a, 0, 0);
        node_flits(a, flit0, flit1);
        push_flit(1, 1, a.tag, flit1, 0, -1, a.node);
        push_idle();
        expect_stray[VAULT]++;
      end
      INJECT_FLIP_TAG: begin
        int flipped;
        flipped = -1;
        for (int bit_index = 7; bit_index >= 0 && flipped < 0; bit_index--) begin
          int t;
          t = int'(a.tag ^ (8'd1 << bit_index));
          if (!outstanding[t] && now - requested_at[t] > 200)
            flipped = t;
        end
        if (flipped >= 0) begin
          node_flits(a, flit0, flit1);
          push_flit(1, 0, 8'(flipped), flit0, 0, -1, a.node);
          expect_stray[VAULT]++;
        end else
          $display("vault %0d: no free tag near %0d for a flipped tag, sent plain", VAULT, a.tag);
        push_pair(a, 0, 0);
      end
      INJECT_DROP_FIRST: begin
        node_flits(a, flit0, flit1);
        push_flit(1, 1, a.tag, flit1, 0, -1, a.node);
        push_idle();
        requeue(a, RESEND);
        expect_stray[VAULT]++;
      end
      INJECT_DROP_SECOND: begin
        int other;
        node_flits(a, flit0, flit1);
        push_flit(1, 0, a.tag, flit0, 0, -1, a.node);
        other = find_plain(-1);
        if (other >= 0 && chance(stream, 50)) begin
          b = ready[other];
          ready.delete(other);
          push_pair(b, 0, 0);
        end
        push_idle();
        requeue(a, LONE_SECOND);
        expect_order[VAULT]++;
      end
      INJECT_DUP_NODE: begin
        push_pair(a, 0, 0);
        requeue(a, STALE_PAIR);
        expect_stray[VAULT] += 2;
      end
      INJECT_ERR_FIRST: push_pair(a, 1, 0);
      INJECT_ERR_SECOND: push_pair(a, 0, 1);
      default: push_pair(a, 0, 0);
    endcase
  endfunction

  always @(posedge clk) begin
    now++;
    if (!rst_n) begin
      clear();
      rsp_valid <= 0;
      rsp_last <= 0;
      rsp_tag <= 0;
      rsp_data <= 0;
      rsp_err <= 0;
    end else begin

      // take a request
      if (req_valid === 1'b1) begin
        bit [3:0] bank;
        bank = req_node[3:0];
        vault_issued[VAULT]++;
        if (link_en !== 1'b1)
          fail($sformatf("vault %0d: request while link_en is low", VAULT));
        if (credits_held <= 0)
          fail($sformatf("vault %0d: request for node %06h tag %0d without a credit", VAULT, req_node, req_tag));
        else
          credits_held--;
        if (outstanding[req_tag])
          fail($sformatf("vault %0d: tag %0d requested again while outstanding (node %06h, first at cycle %0d)",
                         VAULT, req_tag, req_node, requested_at[req_tag]));
        if (bank_seen[bank] && now - bank_issue[bank] < longint'(bank_time))
          fail($sformatf("vault %0d: bank %0d issued %0d cycles after its last issue, BANK_TIME %0d",
                         VAULT, bank, now - bank_issue[bank], bank_time));
        bank_seen[bank] = 1;
        bank_issue[bank] = now;
        outstanding[req_tag] = 1;
        requested_at[req_tag] = now;
        node_of[req_tag] = req_node;
        waiting.push_back('{req_node, req_tag, NODE, now});
        if (wait_tracking) begin
          longint waited;
          if (first_waiting[VAULT].exists(req_node)) begin
            waited = core_cycle - first_waiting[VAULT][req_node].pop_front();
            if (first_waiting[VAULT][req_node].size() == 0)
              first_waiting[VAULT].delete(req_node);
            if (waited > first_wait_max)
              first_wait_max = waited;
          end else if (second_flit_at[VAULT][req_tag] >= 0) begin
            waited = core_cycle - second_flit_at[VAULT][req_tag];
            if (waited > follow_wait_max)
              follow_wait_max = waited;
            if (waited > 5000)
              follow_waits_over_5000++;
          end
        end
        if (waiting.size() > 32)
          fail($sformatf("vault %0d: more than 32 requests waiting", VAULT));
        if (vault_logging) begin
          request_log_time[VAULT].push_back(now);
          request_log_node[VAULT].push_back(req_node);
          request_log_tag[VAULT].push_back(req_tag);
        end
      end

      // free the tags whose last flit the engine took at this edge
      while (free_pending.size() > 0)
        outstanding[free_pending.pop_front()] = 0;

      // count the credit that the engine took at this edge
      if (req_credit) begin
        credits_held++;
        credits_owed--;
      end
      if (link_en !== 1'b1) begin
        credits_held = 0;
        for (int b = 0; b < 16; b++)
          bank_seen[b] = 0;
        for (int t = 0; t < 256; t++)
          outstanding[t] = 0;
      end

      // start one access on a free bank
      for (int i = 0; i < waiting.size(); i++) begin
        access_t a;
        a = waiting[i];
        if (bank_free[a.node[3:0]] <= now) begin
          waiting.delete(i);
          bank_free[a.node[3:0]] = now + longint'(bank_time);
          credits_owed++;
          wheel[(now + longint'(latency + rnd_range(stream, 0, jitter))) % WHEEL].push_back(a);
          break;
        end
      end

      // move finished accesses to the response link
      begin
        int slot;
        slot = int'(now % WHEEL);
        for (int i = 0; i < wheel[slot].size(); i++) begin
          access_t a;
          a = wheel[slot][i];
          a.since = now;
          ready.push_back(a);
        end
        wheel[slot].delete();
      end

      // send one flit
      if (out.size() == 0)
        plan_output();
      if (out.size() > 0) begin
        flit_t f;
        f = out.pop_front();
        rsp_valid <= f.valid;
        rsp_last <= f.last;
        rsp_tag <= f.tag;
        rsp_data <= f.data;
        rsp_err <= f.err;
        if (f.valid)
          vault_flits[VAULT]++;
        vault_toggles[VAULT] += $countones(f.data ^ data_sent);
        data_sent = f.data;
        if (f.valid && f.frees >= 0)
          free_pending.push_back(f.frees);
        if (f.valid && f.last)
          second_flit_at[VAULT][f.tag] = core_cycle + 1;
        if (vault_logging && f.valid && !f.last) begin
          first_log_time[VAULT].push_back(now + 1);
          first_log_tag[VAULT].push_back(f.tag);
          first_log_node[VAULT].push_back(f.node);
        end
      end else begin
        rsp_valid <= 0;
        rsp_last <= 0;
        rsp_err <= 0;
      end

      // return credits
      // A credit waits at the pin for link_en, so one can land in its first cycle
      // A held link still lets out the credits that the bench grants, one a cycle
      credit_drive <= 0;
      if (credits_owed > 0 && vault_credit_hold[VAULT] && vault_credit_grant[VAULT] > 0 && link_en === 1'b1) begin
        credit_drive <= 1;
        vault_credit_grant[VAULT]--;
      end else if (credits_owed > 0 && !vault_credit_hold[VAULT]) begin
        case (credit_mode)
          CREDIT_ON_START: credit_drive <= 1;
          CREDIT_PACED: begin
            if (link_en === 1'b1 && now - paced_at >= 2) begin
              credit_drive <= 1;
              paced_at = now;
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule
